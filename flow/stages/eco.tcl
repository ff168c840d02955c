source flow/lib/common.tcl

# ROUND
# Round N reads the database of the stage before it (final for the first round, ecoN-1 after that) and the parasitics
# that sign-off extracted from that database, runs the block's ecoN.tcl, and writes build/BLOCK/ecoN/.
set eco_round $::env(ECO_ROUND)
set eco_input [expr {$eco_round == 1 ? "final" : "eco[expr {$eco_round - 1}]"}]
set eco_output eco$eco_round
set eco_parasitics $::env(ECO_PARASITICS)
read_views $flow_corners
read_db $build/$eco_input/$design.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

# SIGN-OFF PARASITICS
# The round repairs against the parasitics that sign-off extracted, one file per corner. Nets that the repair changes
# have no estimate (EST-0027), because this tool version stops any repair on a mix of estimated and extracted
# parasitics (EST-0104); the block's scripts allow for that with their margins.
foreach corner $flow_corners {
    set spef [glob -nocomplain $eco_parasitics/*$corner*.spef]
    if {[llength $spef] != 1} {
        error "eco: no sign-off parasitics for corner $corner"
    }
    read_spef -corner $corner [lindex $spef 0]
}

# REPAIR
# The first round kept its guides up to date by incremental global routing. Removing a clock buffer under incremental
# routing stopped the second round (GRT-0703), so from then on the guides are laid afresh after the repair, since every
# wire is routed again anyway.
remove_fillers
if {$eco_round == 1} {
    global_route -start_incremental
}
source flow/$block/eco$eco_round.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
if {$eco_round == 1} {
    global_route -end_incremental
} else {
    set_layer_adjustments $layer_adjustments
    route_and_report_overflow $eco_output -allow_congestion -congestion_report_file $build/reports/$eco_output.congestion.rpt
}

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
detailed_route -output_drc $build/reports/$eco_output.drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_routed_antennas
}
filler_placement $fill_cells
global_connect
check_antennas -report_file $build/reports/$eco_output.antenna.rpt

file mkdir $build/$eco_output
write_db $build/$eco_output/$design.odb
write_def $build/$eco_output/$design.def
write_verilog $build/$eco_output/$design.v
