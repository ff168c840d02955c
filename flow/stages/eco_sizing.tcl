source flow/lib/common.tcl

# SIZING-ONLY ROUND
# A round that resizes a few cells keeps every other cell in place and every wire that doesn't touch a resized or moved
# cell. It reads the database of the stage before it and the parasitics that sign-off extracted from it, runs the
# block's ecoN.tcl, which resizes cells, legalizes only those, and routes again only their nets.
set eco_round $::env(ECO_ROUND)
set eco_input eco[expr {$eco_round - 1}]
set eco_output eco$eco_round
read_views $flow_corners
read_db $build/$eco_input/$design.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $flow_corners {
    set spef [glob -nocomplain $::env(ECO_PARASITICS)/*$corner*.spef]
    if {[llength $spef] != 1} {
        error "eco: no sign-off parasitics for corner $corner"
    }
    read_spef -corner $corner [lindex $spef 0]
}

# RESIZING
set db_block [ord::get_db_block]
set before [dict create]
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
source flow/$block/eco$eco_round.tcl

# LEGALIZATION
# Only the resized cells may move: every other cell is locked for the placer and placed again after it.
set changed {}
set locked {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
        lappend changed $inst
    }
}

# ROUTING OF THE TOUCHED NETS
set nets [dict create]
foreach inst [lsort -unique $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength [lsort -unique $changed]] cells resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental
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
