source flow/lib/common.tcl
set eco_round $::env(ECO_ROUND)
open_eco_round $eco_round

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
    route_and_report_overflow eco$eco_round -allow_congestion -congestion_report_file $build/reports/eco$eco_round.congestion.rpt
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
finish_eco_round $eco_round
