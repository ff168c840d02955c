# FLOW LIBRARY
# The session file that clock_figures.py writes for one level and corner sets the array figures ahead of this script.
cd $figures(root)
set ::env(BLOCK) $figures(level)
set ::env(NUM_CORES) 1
source flow/lib/common.tcl

# FIGURES
set figure_file [open $figures(out)/figures.txt w]
proc figure {key value} {
    puts $::figure_file "$key $value"
    flush $::figure_file
}

# DESIGN
foreach library $figures(libraries) {
    read_liberty $library
}
read_db $figures(odb)
read_spef $figures(spef)

# Drivers without parasitics are counted for the record only; the tree's dummy loads are among them.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> whole] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation"
}
figure unannotated_drivers [expr {$whole + $partial}]

# UTILIZATION
# The same standard-cell and free core areas as the flow's stage reports.
set area [cell_area]
set free [free_core_area]
figure cell_area_um2 [format %.0f $area]
figure free_core_area_um2 [format %.0f $free]
figure utilization_pct [format %.2f [expr {100.0 * $area / $free}]]

# CONSTRAINTS
set ::clock_tree_built 1
foreach {name value} $figures(sdc_variables) {
    set ::$name $value
}
source $figures(sdc)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# The arrivals below are read from the search, which this brings up to date.
sta::worst_slack_cmd max

# CLOCK ARRIVALS
# Latest rising arrival at every register and SRAM clock pin. A partition's timing view makes its clock pin look like a
# register's, so other macros are skipped here.
set arrivals [open $figures(out)/arrivals.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set memories {}
    set unclocked 0
    foreach pin [sta::all_registers -clock_pins -clock $clock] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] && ![string match RM_IHPSG13* [$master getName]]} continue
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            incr unclocked
            continue
        }
        if {[$master isBlock]} {
            lappend memories [get_full_name $pin] $arrival
        } else {
            lappend registers $arrival
        }
        puts $arrivals [format "%s %s %.4f" $name [get_full_name $pin] $arrival]
    }
    if {![llength $registers]} continue

    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    figure ${name}_registers [llength $registers]
    figure ${name}_pins_without_arrival $unclocked
    figure ${name}_insertion_mean_ns [format %.4f $mean]
    figure ${name}_insertion_min_ns [format %.4f [tcl::mathfunc::min {*}$registers]]
    figure ${name}_insertion_max_ns [format %.4f [tcl::mathfunc::max {*}$registers]]
    figure ${name}_skew_ns [format %.4f [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    if {[llength $memories]} {
        set leads [lmap {pin arrival} $memories { expr {$mean - $arrival} }]
        figure ${name}_sram_pins [llength $leads]
        figure ${name}_sram_lead_min_ns [format %.4f [tcl::mathfunc::min {*}$leads]]
        figure ${name}_sram_lead_max_ns [format %.4f [tcl::mathfunc::max {*}$leads]]
    }

    # A partition's clock pin is a sink of the top's tree, behind which the partition's own tree follows. Its slew is
    # the worse of the rising and falling edge.
    if {$name ne $figures(partition_clock)} continue
    foreach instance $figures(instances) {
        set pin [get_pins $instance/$figures(partition_clock)]
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            error "no clock arrival at $instance/$figures(partition_clock)"
        }
        figure ${name}_${instance}_pin_ns [format %.4f $arrival]
        figure ${name}_${instance}_pin_slew_ns [format %.4f [get_property $pin slew_max]]
        puts $arrivals [format "%s %s %.4f" $name [get_full_name $pin] $arrival]
    }
}
close $arrivals

# SRAM PATHS
# Read paths start at an SRAM clock pin and leave by A_DOUT toward the capture registers. The inputs are the SRAM pins
# that the Liberty gives a setup or hold check. A tied input, or one that the mode holds constant, has no path. Slacks
# come from the path search, because a pin's slack property still counts paths that a false path through it removes.
proc worst_path {name path_ends} {
    set worst ""
    foreach path_end $path_ends {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    figure sram_${name}_paths [llength $path_ends]
    figure sram_${name}_slack_ns [expr {$worst eq "" ? "none" : [format %.4f [expr {[$worst slack] * 1e9}]]}]
    figure sram_${name}_pin [expr {$worst eq "" ? "none" : [get_full_name [$worst pin]]}]
    return $worst
}

set srams [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13*" *]
if {[llength $srams]} {
    set outputs {}
    set inputs {}
    foreach sram $srams {
        set checked {}
        foreach arcs [[$sram liberty_cell] timing_arc_sets] {
            if {[$arcs role] in {setup hold}} {
                lappend checked [[$arcs to] name]
            }
        }
        foreach pin [get_pins -of_objects $sram] {
            set port [get_property $pin lib_pin_name]
            if {$port in $checked} {
                lappend inputs $pin
            } elseif {[string match A_DOUT* $port]} {
                lappend outputs $pin
            }
        }
    }
    figure srams [llength $srams]
    figure sram_read_pins [llength $outputs]
    figure sram_input_pins [llength $inputs]

    # One path per endpoint. The worst read path's A_DOUT pin is named beside its capture register.
    set clock_pins [get_pins -of_objects $srams -filter "is_clock"]
    set reads [find_timing_paths -from $clock_pins -through $outputs -path_delay max -endpoint_path_count 1 \
        -group_path_count [expr {4 * [llength $outputs]}]]
    set worst [worst_path read_setup $reads]
    set source none
    if {$worst ne ""} {
        foreach pin [[$worst path] pins] {
            if {$pin in $outputs} {
                set source [get_full_name $pin]
            }
        }
    }
    figure sram_read_setup_source $source

    foreach {name delay} {input_setup max input_hold min} {
        worst_path $name [find_timing_paths -to $inputs -path_delay $delay -endpoint_path_count 1 \
            -group_path_count [llength $inputs]]
    }
}

figure complete 1
close $figure_file
