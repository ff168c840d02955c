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
# Analysis settings come first, because the mode file already asks for arrivals and any later change times the design
# again. The port budgets count from the mean clock arrival at the top's own registers, as at the top's sign-off, where each
# partition is a macro. The register search of the arrival helper is narrowed to the top instance's cells while the
# mode file is read.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    set top [sta::top_instance]
    set found {}
    set pins [expr {[lsearch -regexp $args {^-(clock|data|output)_pins$}] >= 0}]
    foreach object [::sta::flat_all_registers {*}$args] {
        set instance [expr {$pins ? [$object instance] : $object}]
        if {[$instance parent] eq $top} {
            lappend found $object
        }
    }
    return $found
}

cd $flat(root)
set sdc_status [catch {source $flat(sdc)} sdc_message]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {$sdc_status} {
    error "$flat(sdc): $sdc_message"
}
cd $flat(out)

foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}

set channel [open $flat(out)/reference.txt w]
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    puts $channel "$clock $pin"
    if {[[$::clock_arrival::chosen($key) instance] parent] ne [sta::top_instance]} {
        error "the port budgets of $clock count from $pin, which is not a register of the top"
    }
}
close $channel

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

figure complete 1
close $figures
