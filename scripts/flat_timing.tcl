# FIGURES
# The session file that flat_timing.py writes for one mode and corner sets the array flat ahead of this script.
set figures [open $flat(out)/figures.txt w]
proc figure {key value} {
    puts $::figures "$key $value"
    flush $::figures
}

# LIBRARIES AND NETLISTS
# The partition's netlist is linked in place of its timing view, so no view of it is read.
foreach library $flat(libraries) {
    read_liberty $library
}
read_verilog $flat(top_netlist)
read_verilog $flat(partition_netlist)
link_design $flat(top)

set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
foreach name $flat(instances) {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL" || [$instance is_leaf] || [get_name [$instance cell]] ne $flat(partition)} {
        lappend unlinked $name
    }
}
figure unlinked_instances [llength $unlinked]
set channel [open $flat(out)/unlinked.txt w]
puts $channel [join $unlinked \n]
close $channel

# PARASITICS
# The top's file is read first: a partition's file then adds its side of every boundary net to the network that the
# top's file made, whereas the top's file read later would replace the nets that the partitions began.
read_spef $flat(top_spef)
foreach name $flat(instances) {
    read_spef -path $name $flat(partition_spef)
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation"
}

# A driver without a net (the tree's dummy loads) has nothing to annotate.
set unannotated {}
set section {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> word]} {
        set section [expr {$word eq "" ? "whole" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$section ne "whole" || $name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} continue
    lappend unannotated $name
}
figure unannotated_drivers [llength $unannotated]
figure partially_unannotated_drivers $partial
set channel [open $flat(out)/unannotated.txt w]
puts $channel [join $unannotated \n]
puts $channel [string range $annotation [string first "partially" $annotation] end]
close $channel

# CONSTRAINTS
source [file join [file dirname [info script]] view_timing_boundary.tcl]
read_mode_constraints $flat(sdc) $flat(root) $flat(out) [concat $flat(partition) $flat(memories)]

# SLACK BY CHECK
# The worst path of each path group gives the worst slack of each check, and the failing paths give the failing
# endpoints. Recovery and removal have a path group of their own, path delays from set_max_delay count with setup, and
# clock gating checks with setup or hold. An endpoint that several path groups reach counts once, at its worst.
proc check_of {end side} {
    set role [$end check_role]
    if {[string match *recovery* $role]} {
        return recovery
    } elseif {[string match *removal* $role]} {
        return removal
    }
    return [expr {$side eq "max" ? "setup" : "hold"}]
}

set failing {}
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set check [check_of $end $side]
        set slack [expr {[$end slack] * 1e9}]
        if {![info exists least($check)] || $slack < $least($check)} {
            set least($check) $slack
        }
    }
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [expr {[$end slack] * 1e9}]
        set key [list [check_of $end $side] [get_full_name [$end pin]]]
        if {![dict exists $failing $key] || $slack < [lindex [dict get $failing $key] 0]} {
            dict set failing $key [list $slack [get_full_name [sta::get_property $end startpoint]]]
        }
    }
}

foreach check {setup hold recovery removal} {
    set count($check) 0
    set total($check) 0.0
}
set violations [open $flat(out)/violations.txt w]
dict for {key value} $failing {
    lassign $key check pin
    lassign $value slack start
    incr count($check)
    set total($check) [expr {$total($check) + $slack}]
    puts $violations [format "%s %.4f %s %s" $check $slack $pin $start]
}
close $violations
foreach check {setup hold recovery removal} {
    figure ${check}_wns_ns [expr {[info exists least($check)] ? [format %.4f $least($check)] : "none"}]
    figure ${check}_tns_ns [format %.4f $total($check)]
    figure ${check}_violations $count($check)
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $flat(out)/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $flat(out)/hold.rpt

# PARTITION BOUNDARY
# Paths through the partitions' input pins start in the top (or at a port) and end inside a partition, and those through
# their output pins run the other way. Recovery and removal on the partitions' resets count as setup and hold.
set inputs {}
set outputs {}
foreach name $flat(instances) {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[lindex [split [get_full_name $pin] /] end] in $flat(partition_clocks)} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
set boundary [open $flat(out)/boundary.txt w]
foreach {direction pins} [list into_partitions $inputs out_of_partitions $outputs] {
    foreach {side check} {max setup min hold} {
        set ends [sta::find_timing_paths -through $pins -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
        set slack none
        if {[llength $ends]} {
            set slack [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
        }
        figure ${direction}_${check}_wns_ns $slack
        foreach end $ends {
            puts $boundary [format "%s %s %.4f %s %s" $direction $check [expr {[$end slack] * 1e9}] \
                [get_full_name [sta::get_property $end startpoint]] [get_full_name [$end pin]]]
        }
        report_checks -through $pins -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 \
            >> $flat(out)/boundary.rpt
    }
}
close $boundary

# BOUNDARY PINS
# An input's paths reach every load of its net inside the partition, and an output's every load outside it, and no
# other path reaches these loads.
proc boundary_leaves {pin instance direction} {
    set leaves {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_hierarchical] || ![$other is_load]} continue
        set inside [string match "$instance/*" [get_full_name $other]]
        if {$inside == ($direction eq "input")} {
            lappend leaves $other
        }
    }
    $pins finish
    return $leaves
}
write_boundary_pins $flat(out)/pins.txt $flat(instances) $flat(partition_clocks) boundary_leaves

# CLOCK ARRIVAL BY LEVEL
# Mean latest rising arrival of the core clock at the top's registers and at each partition's, SRAMs left out.
proc latest_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    return $latest
}

set top [sta::top_instance]
array set arrivals {}
foreach pin [sta::all_registers -clock_pins -clock [sta::find_clock $flat(core_clock)]] {
    set instance [$pin instance]
    if {[get_name [$instance cell]] in $flat(memories)} continue
    set parent [$instance parent]
    set owner [expr {$parent eq $top ? "top" : [get_full_name $parent]}]
    set arrival [latest_arrival $pin]
    if {$arrival ne ""} {
        lappend arrivals($owner) [expr {$arrival * 1e9}]
    }
}
if {![info exists arrivals(top)]} {
    error "no register of the top on $flat(core_clock)"
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals(top)] / [llength $arrivals(top)]}]
figure top_clock_mean_ns [format %.4f $top_mean]
foreach name $flat(instances) {
    if {![info exists arrivals($name)]} {
        error "no register of $name on $flat(core_clock)"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals($name)] / [llength $arrivals($name)]}]
    figure ${name}_register_offset_ns [format %.4f [expr {$mean - $top_mean}]]
}

# CLOCK INSERTION
# Earliest and latest rising arrival of the core clock at every flop and latch of both levels, SRAMs left out, from
# the arrival at the clock port, where the port's driving cell has already acted. The slew at the port is kept for the
# views' tables.
proc rising_arrival {pin clock side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} continue
        set arrival [$path arrival]
        if {$found eq "" || ($side eq "min" ? $arrival < $found : $arrival > $found)} {
            set found $arrival
        }
    }
    $paths finish
    return $found
}

# sta puts the driving cell's delay on the edges out of the port, so the port's vertex holds the bare clock edge. The
# port's arrival is taken at its nearest load instead, which leaves out the shortest wire delay of the port's net.
proc port_arrival {port clock side} {
    set found ""
    set pins [$port connected_pin_iterator]
    while {[$pins has_next]} {
        set load [$pins next]
        if {[$load is_hierarchical] || ![$load is_load]} continue
        set arrival [rising_arrival $load $clock $side]
        if {$arrival ne "" && ($found eq "" || $arrival < $found)} {
            set found $arrival
        }
    }
    $pins finish
    if {$found eq ""} {
        error "no $side arrival of $clock at the loads of its port"
    }
    return $found
}

set clock [sta::find_clock $flat(core_clock)]
set port [lindex [$clock sources] 0]
set registers {}
foreach side {min max} {
    set origin [port_arrival $port $flat(core_clock) $side]
    figure clock_port_arrival_${side}_ns [format %.4f [expr {$origin * 1e9}]]
    set extreme ""
    foreach pin [sta::all_registers -clock_pins -clock $clock] {
        if {[get_name [[$pin instance] cell]] in $flat(memories)} continue
        set arrival [rising_arrival $pin $flat(core_clock) $side]
        if {$arrival eq ""} continue
        if {$side eq "min"} {
            dict incr registers [get_name [[$pin instance] cell]]
        }
        if {$extreme eq "" || ($side eq "min" ? $arrival < $extreme : $arrival > $extreme)} {
            set extreme $arrival
            set extreme_pin [get_full_name $pin]
        }
    }
    figure clock_insertion_${side}_ns [format %.4f [expr {($extreme - $origin) * 1e9}]]
    figure clock_insertion_${side}_pin $extreme_pin
    figure clock_port_slew_${side}_ns [format %.4f [expr {[[lindex [$port vertices] 0] slew rise $side] * 1e9}]]
}
figure clock_insertion_registers [tcl::mathop::+ {*}[dict values $registers]]
set channel [open $flat(out)/clock_registers.txt w]
dict for {cell found} $registers {
    puts $channel "$cell $found"
}
close $channel

figure complete 1
close $figures
