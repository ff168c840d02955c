source flow/lib/common.tcl
read_views $flow_corners
read_db $build/final/$design.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitic_estimates

# SIGN-OFF PARASITICS
# The round repairs against the parasitics that sign-off extracted, one file per corner.
foreach corner $flow_corners {
    set spef [glob -nocomplain build/signoff/$design/parasitics/*$corner*.spef]
    if {[llength $spef] != 1} {
        error "eco: no sign-off parasitics for corner $corner"
    }
    read_spef -corner $corner [lindex $spef 0]
}

# INCREMENTAL ROUND
remove_fillers
set before [instance_locations]
global_route -start_incremental
source flow/$block/eco.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
puts "eco: [unwire_changed_nets $before] nets rewired"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco.drc.rpt
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_routed_antennas
}
filler_placement $fill_cells
global_connect

file mkdir $build/eco
write_db $build/eco/$design.odb
write_def $build/eco/$design.def
write_verilog $build/eco/$design.v
