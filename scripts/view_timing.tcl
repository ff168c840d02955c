# FIGURES
# The session file that flat_timing.py writes for one mode and corner sets the array views ahead of this script.
set figures [open $views(out)/figures.txt w]
proc figure {key value} {
    puts $::figures "$key $value"
    flush $::figures
}

# LIBRARIES AND NETLIST
# Each partition instance links to the partition's timing view, as at the top's sign-off.
foreach library $views(libraries) {
    read_liberty $library
}
read_verilog $views(top_netlist)
link_design $views(top)

set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
foreach name $views(instances) {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL" || ![$instance is_leaf] || [get_name [$instance cell]] ne $views(partition)} {
        lappend unlinked $name
    }
}
figure unlinked_instances [llength $unlinked]
set channel [open $views(out)/unlinked.txt w]
puts $channel [join $unlinked \n]
close $channel

# PARASITICS
read_spef $views(top_spef)

# CONSTRAINTS
source [file join [file dirname [info script]] view_timing_boundary.tcl]
read_mode_constraints $views(sdc) $views(root) $views(out) [concat $views(partition) $views(memories)]

# BOUNDARY PINS
proc model_pin {pin instance direction} {
    return [list $pin]
}
write_boundary_pins $views(out)/pins.txt $views(instances) $views(partition_clocks) model_pin

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $views(out)/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $views(out)/hold.rpt

figure complete 1
close $figures
