source flow/lib/common.tcl

# SMALL ROUND
# A round that resizes or adds a few cells keeps every other cell in place and every wire that doesn't touch a new,
# resized or moved cell. It runs the block's ecoN.tcl, legalizes only those cells, and routes again only their nets.
set eco_round $::env(ECO_ROUND)
open_eco_round $eco_round

# REPAIR
set db_block [ord::get_db_block]
set before [dict create]
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
source flow/$block/eco$eco_round.tcl

# LEGALIZATION
# Only the new and resized cells may move: every other cell is locked for the placer and placed again after it.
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
puts "eco: [llength [lsort -unique $changed]] cells added, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental
finish_eco_round $eco_round
