source flow/lib/common.tcl
read_views $flow_corners
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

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
global_route -start_incremental
source flow/$block/eco.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_route -end_incremental

# FULL DETAILED ROUTE
# Partly kept wires of moved or split nets came back as diagonal segments (DRT-1010), so every signal wire is removed
# and the router lays all nets again along the updated guides.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route -output_drc $build/reports/eco.drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_routed_antennas
}
filler_placement $fill_cells
global_connect
check_antennas -report_file $build/reports/eco.antenna.rpt

file mkdir $build/eco
write_db $build/eco/$design.odb
write_def $build/eco/$design.def
write_verilog $build/eco/$design.v
