source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
file mkdir $build/views

# One corner per session: with several corners loaded, the fast view would get the slow corner's clock-to-output.
read_views [list $corner]
if {$stage eq "final" || [string match eco* $stage]} {
    read_db $build/$stage/$design.odb
} else {
    read_db $build/$stage.odb
}
# The view times the static test controls at the core period, as write_timing_model does in any case, so the mode-free
# constraints' 50 ns bound on them is left out.
set ::timing_view 1
set ::sdc_mode view
if {$stage ni {floorplan scan grid global_place place}} {
    set ::clock_tree_built 1
}
read_sdc $flow_sdc
set_parasitic_estimates

# PARASITICS
# A hand-off layout takes sign-off's extraction at this corner, a routed trial the flow's own, and a placed one estimates.
if {$stage eq "final" || [string match eco* $stage]} {
    set spef [glob $::env(VIEW_PARASITICS)/${corner}_*.spef]
    file copy -force $spef $build/views/${design}_$corner.spef
    read_spef $build/views/${design}_$corner.spef
} elseif {$stage in {route fill}} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/views/${design}_$corner.spef
    read_spef $build/views/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}

# SLEW GRID
# write_timing_model takes the one slew that the constraints give each input, and the arcs that it writes ignore the
# slew that the next level delivers: a clock slew of 0.84 ns at a partition's clock pin added 0.23 ns to its
# clock-to-output and hold constraints at slow. The model is therefore written at each pair of clock and data slews
# below, and scripts/timing_view.py merges the models into tables indexed by them. Clock ports take the clock slews,
# every other input the data slews.
set view_clock_slews {0.02 0.3 0.6 1.2}
set view_data_slews {0.02 0.3 0.7 1.4}
set grid $build/views/grid
file mkdir $grid
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_ports $port
    }
}
set clock_ports [get_ports $clock_ports]

foreach clock_slew $view_clock_slews {
    foreach data_slew $view_data_slews {
        set_input_transition $clock_slew $clock_ports
        set_input_transition $data_slew $data_ports
        write_timing_model -library_name ${design}_$corner -cell_name $design \
            $grid/${corner}_clock_${clock_slew}_data_${data_slew}.lib
    }
}

# ANALYSIS READINGS
# write_timing_model writes each arc's late delay without the derates, and its checks without them too, so a level
# that derates the model as any cell gets its arcs right and its checks short of the partition's own variation. Three
# things are therefore read here from the analysis, at every slew of the grid: each output's early and late delay
# (without derates, at every load of the model's tables), each input's required times with the derates, and the
# earliest and latest register clock arrival with them. A level that times the view can give it one delay per arc
# only (OpenSTA keeps the first of two arcs of one kind between two pins), so the early delays give the share of the
# late one that the view's arcs may shrink to, which the view states. The view takes its figures from these readings, and the late
# delays and the required times without derates must give the model's own, which the merge checks.
set model [open $grid/${corner}_clock_[lindex $view_clock_slews 0]_data_[lindex $view_data_slews 0].lib]
set model_text [read $model]
close $model
if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)} $model_text -> load_index]} {
    error "views: no load index in the timing model"
}
set loads [lmap load [split $load_index ,] {string trim $load}]
set outputs [all_outputs]
set partition_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
        if {![string match RM_IHPSG13* [$master getName]]} {
            lappend partition_clock_pins $pin
        }
        continue
    }
    set register([get_full_name $pin]) 1
}

# The falling edge's arrival counts from the clock's fall, half a period in, as every clock of the constraints has it.
proc fall_edge {clock} {
    return [expr {[get_property $clock period] / 2.0}]
}

# A hardened block's clock pin carries the clock of the same name.
proc block_clock {pin} {
    set clock [sta::find_clock [get_name [$pin port]]]
    if {$clock eq "NULL"} {
        error "views: no clock for [get_full_name $pin]"
    }
    return $clock
}

proc pin_timing {pin} {
    set values {}
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall slew_min_rise slew_min_fall
        slew_max_rise slew_max_fall} {
        lappend values [get_property $pin $property]
    }
    return $values
}

# Property reads after a change of slew or load can return the previous timing, so the search is brought up to date.
proc update_search {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc required_times {pin} {
    set values {}
    foreach side {max min} {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_${side}_$edge]
            set slack [get_property $pin slack_${side}_$edge]
            if {![finite $arrival] || ![finite $slack]} {
                lappend values none
            } elseif {$side eq "max"} {
                lappend values [expr {$arrival + $slack}]
            } else {
                lappend values [expr {$arrival - $slack}]
            }
        }
    }
    return $values
}

# Outputs that an input reaches through logic alone, with those inputs and the registers that reach them too
set reached {}
foreach end [find_timing_paths -from $data_ports -to $outputs -group_path_count 100000 -endpoint_path_count 100] {
    set port [get_full_name [$end pin]]
    dict lappend reached $port [get_property [lindex [get_property $end points] 0] pin]
}
foreach port [dict keys $reached] {
    dict set reached $port [lsort -unique [dict get $reached $port]]
    set launches {}
    foreach end [find_timing_paths -from [sta::all_registers -clock_pins] -to [get_ports $port] -group_path_count 100 \
        -endpoint_path_count 100] {
        lappend launches [get_property [lindex [get_property $end points] 0] pin]
    }
    set launching($port) [lsort -unique $launches]
}

# An output that an input also reaches takes its clock-to-output from the register paths alone.
proc output_timing {port} {
    set pin [sta::find_pin $port]
    if {![dict exists $::reached $port]} {
        return [pin_timing $pin]
    }
    set values {}
    foreach side {min max} {
        foreach edge {rise fall} {
            set end [lindex [find_timing_paths -path_delay $side -from $::launching($port) -${edge}_to [get_ports $port] \
                -group_path_count 1 -endpoint_path_count 1] 0]
            lappend values [get_property [lindex [get_property $end points] end] arrival]
        }
    }
    return [concat $values [lrange [pin_timing $pin] 4 end]]
}

set readings [open $grid/${corner}_readings.txt w]
foreach clock [all_clocks] {
    puts $readings "clock [get_full_name [lindex [get_property $clock sources] 0]] [get_property $clock period]"
}

# Asynchronous inputs, whose paths end at recovery checks alone
set asynchronous_ports {}
foreach port $data_ports {
    set roles [lmap end [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1] {$end check_role}]
    if {[llength $roles] && [llength [lsearch -all -not -regexp $roles {recovery}]] == 0} {
        lappend asynchronous_ports $port
    }
}
puts "views: asynchronous inputs [lmap port $asynchronous_ports {get_full_name $port}]"

# Checks count from the clock edge itself; the using level adds its own uncertainty.
set_clock_uncertainty 0.0 [all_clocks]
foreach analysis {derated ideal nominal} {
    # An asynchronous input's required time is read once more with ideal clocks, without the insertion.
    if {$analysis eq "ideal"} {
        set propagated [lsearch -all -inline -not [lmap clock [all_clocks] {expr {[$clock is_propagated] ? $clock : ""}}] {}]
        foreach clock $propagated {
            unset_propagated_clock $clock
        }
        set_input_transition [lindex $view_clock_slews 0] $clock_ports
        foreach data_slew $view_data_slews {
            set_input_transition $data_slew $data_ports
            update_search
            foreach port $asynchronous_ports {
                puts $readings "input ideal [lindex $view_clock_slews 0] $data_slew [get_full_name $port] [required_times [sta::find_pin [get_full_name $port]]]"
            }
        }
        foreach clock $propagated {
            set_propagated_clock $clock
        }
        continue
    }
    if {$analysis eq "nominal"} {
        unset_timing_derate
    }
    foreach clock_slew $view_clock_slews {
        set_input_transition $clock_slew $clock_ports
        foreach data_slew $view_data_slews {
            set_input_transition $data_slew $data_ports
            update_search
            foreach port $data_ports {
                puts $readings "input $analysis $clock_slew $data_slew [get_full_name $port] [required_times [sta::find_pin [get_full_name $port]]]"
            }
        }
        set_input_transition [lindex $view_data_slews 0] $data_ports
        update_search

        if {$analysis eq "derated"} {
            foreach clock [all_clocks] {
                set arrivals {}
                foreach pin [sta::all_registers -clock_pins -clock $clock] {
                    if {[info exists register([get_full_name $pin])]} {
                        lappend arrivals [pin_timing $pin]
                    }
                }
                if {![llength $arrivals]} continue
                set bounds {}
                foreach column {0 1} {
                    lappend bounds [tcl::mathfunc::min {*}[lmap values $arrivals {lindex $values $column}]]
                }
                foreach column {2 3} {
                    lappend bounds [tcl::mathfunc::max {*}[lmap values $arrivals {lindex $values $column}]]
                }
                puts $readings "registers $clock_slew [get_full_name [lindex [get_property $clock sources] 0]] [fall_edge $clock] [llength $arrivals] $bounds"
            }
            foreach pin $partition_clock_pins {
                puts $readings "block_clock $clock_slew [get_full_name $pin] [fall_edge [block_clock $pin]] [pin_timing $pin]"
            }
            continue
        }

        foreach load $loads {
            set_load $load $outputs
            update_search
            foreach port $outputs {
                puts $readings "output $clock_slew $load [get_full_name $port] [output_timing [get_full_name $port]]"
            }
        }
    }
}

# Combinational arcs, from each input that reaches an output, without derates
set_input_transition [lindex $view_clock_slews 0] $clock_ports
foreach data_slew $view_data_slews {
    set_input_transition $data_slew $data_ports
    foreach load $loads {
        set_load $load $outputs
        foreach port [dict keys $reached] {
            foreach path_delay {min max} {
                foreach edge {rise fall} {
                    foreach end [find_timing_paths -path_delay $path_delay -${edge}_to [get_ports $port] \
                        -from [dict get $reached $port] -group_path_count 1000 -endpoint_path_count 1000 \
                        -unique_paths_to_endpoint] {
                        set points [get_property $end points]
                        set start [get_property [lindex $points 0] pin]
                        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                        puts $readings "combinational $data_slew $load [get_full_name $start] $port $path_delay $edge $delay"
                    }
                }
            }
        }
    }
}
close $readings

# TIMING VIEW
if {![info exists view_model_checks]} {
    set view_model_checks {}
}
exec [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}] scripts/timing_view.py --grid $grid --corner $corner --design $design \
    --model-checks {*}$view_model_checks \
    --clock-slews {*}$view_clock_slews --data-slews {*}$view_data_slews \
    {*}[concat {*}[lmap {name view} $::block_views {list --block-view ${view}_$corner.lib}]] \
    --out $build/views/${design}_$corner.lib

# PHYSICAL VIEW
# Obstructions grow by one pitch: the default of ten merges the partition's TopMetal1 straps into one block, which
# leaves the top no TopMetal1 over the partitions.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_factor 1 $build/views/$design.lef
}
