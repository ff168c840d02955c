# SUPPLY TAPS THAT REACH THE PARTITIONS
# The grid stage lands each rail's taps on the rail's TopMetal2 strap nearest the die edge. At both long edges that
# strap is VSS's, in the channel, where no partition pin lies below it: its only way to the partitions is through the
# top area's TopMetal1 straps, while VDD's taps land on a strap that overlaps the partitions' edges. Sign-off read VSS
# at 1.66% of drop against VDD's 0.54% (run top_15_eco1, limit 1%), with VSS 7 to 20 mV above ground all along the
# die. Each tap whose strap lies wholly in the channel is therefore carried on TopMetal2 to the next strap of its own
# net over the partitions, through gaps cut into the other net's TopMetal2 shapes on its way, whose TopVia2 cuts in the
# gap go too. TopMetal2 carries no signal wire, so no cell and no signal wire changes.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set clearance [dbu 5.0]
set channel [dbu $channel_height]
set tap_dbu [dbu $tap_width]

proc metal2_boxes {net} {
    set boxes {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $::top_metal2} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

# Straps: TopMetal2 boxes that run along the die (or pieces of such a strap), much longer than a tap is wide.
proc is_strap {box} {
    return [expr {[$box getDX] > 4 * $::tap_dbu}]
}

proc over_partitions {box} {
    return [expr {[$box yMax] > $::channel && [$box yMin] < [$::die yMax] - $::channel}]
}

# Cuts the part of a box that lies within x0..x1 out of it, with the TopVia2 cuts of its wire that fall there.
proc cut_gap {box x0 x1} {
    set wire [$box getSWire]
    set layer [$box getTechLayer]
    set type [$box getWireShapeType]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    odb::dbSBox_destroy $box
    foreach via [$wire getWires] {
        if {![$via isVia]} continue
        if {[$via xMax] <= $x0 || [$via xMin] >= $x1 || [$via yMax] <= $by0 || [$via yMin] >= $by1} continue
        set definition [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
        if {[$definition getTopLayer] ne $::top_metal2} continue
        odb::dbSBox_destroy $via
    }
    if {$x0 > $bx0} {
        odb::dbSBox_create $wire $layer $bx0 $by0 $x0 $by1 $type
    }
    if {$x1 < $bx1} {
        odb::dbSBox_create $wire $layer $x1 $by0 $bx1 $by1 $type
    }
}

# MANUFACTURING GRID
# The grid stage placed the taps at 1/6 and 5/6 of the die length without rounding, so they, the gaps cut for them and
# their pins stood off the kit's 5 nm grid (TopMetal2 Offgrid, 144 marks in run top_15_eco2's DRC). Every supply
# TopMetal2 box and every supply pin box is set on the grid here, before the taps are carried.
set grid [$tech getManufacturingGrid]
proc on_grid {value} {
    return [expr {round(double($value) / $::grid) * $::grid}]
}
set snapped 0
foreach net {VDD VSS} {
    foreach box [metal2_boxes $net] {
        set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set gridded [lmap value $coordinates {on_grid $value}]
        if {$gridded eq $coordinates} continue
        set wire [$box getSWire]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $top_metal2 {*}$gridded $type
        incr snapped
    }
    set port [$block findBTerm $net]
    foreach pin [$port getBPins] {
        set boxes {}
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box getTechLayer] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {on_grid $value}]]
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        $pin setPlacementStatus $status
        foreach entry $boxes {
            odb::dbBox_create $pin [lindex $entry 0] {*}[lindex $entry 1]
        }
    }
}
puts "supply grid: $snapped TopMetal2 boxes set on the manufacturing grid"

# Cuts the other net's straps out of a tap's corridor, from y0 to y1, with the clearance on every side.
proc clear_corridor {tap other y0 y1} {
    set x0 [expr {[$tap xMin] - $::clearance}]
    set x1 [expr {[$tap xMax] + $::clearance}]
    set cut 0
    foreach box [metal2_boxes $other] {
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 - $::clearance || [$box yMin] >= $y1 + $::clearance} continue
        if {![is_strap $box]} {
            error "eco: a $other tap stands in the corridor of a tap at [$tap xMin]"
        }
        cut_gap $box $x0 $x1
        incr cut
    }
    return $cut
}

# The taps as the grid stage left them; a north tap also crossed the 5 um VDD strap that the partitions' grid lays
# along P0's and P3's north edge, a short between the rails that sign-off's LVS reported (run top_15_eco1).
set taps {}
foreach net {VDD VSS} {
    foreach tap [metal2_boxes $net] {
        if {[is_strap $tap] || [$tap getDX] != $tap_dbu} continue
        if {[$tap yMin] != [$die yMin] && [$tap yMax] != [$die yMax]} continue
        lappend taps [list $net $tap]
    }
}

set carried 0
set cut 0
foreach entry $taps {
    lassign $entry net tap
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set wire [lindex [[$block findNet $net] getSWires] 0]
    set south [expr {[$tap yMin] == [$die yMin]}]
    set tap_end [expr {$south ? [$tap yMax] : [$tap yMin]}]
    incr cut [clear_corridor $tap $other [$tap yMin] [$tap yMax]]
    # The strap that the tap lands on now, and the next one of the net over the partitions.
    set landed ""
    set target ""
    foreach strap [metal2_boxes $net] {
        if {![is_strap $strap] || [$strap xMin] > [$tap xMin] || [$strap xMax] < [$tap xMax]} continue
        set touches [expr {$south ? [$strap yMax] == $tap_end : [$strap yMin] == $tap_end}]
        if {$touches} {
            set landed $strap
        } elseif {[over_partitions $strap]} {
            set distance [expr {$south ? [$strap yMin] - $tap_end : $tap_end - [$strap yMax]}]
            if {$distance > 0 && ($target eq "" || $distance < [lindex $target 0])} {
                set target [list $distance $strap]
            }
        }
    }
    if {$landed eq "" || [over_partitions $landed] || $target eq ""} continue
    set target [lindex $target 1]
    set y0 [expr {$south ? $tap_end : [$target yMax]}]
    set y1 [expr {$south ? [$target yMin] : $tap_end}]
    incr cut [clear_corridor $tap $other $y0 $y1]
    odb::dbSBox_create $wire $top_metal2 [$tap xMin] $y0 [$tap xMax] $y1 STRIPE
    incr carried
}
puts "supply taps: $carried taps carried to a strap over the partitions, $cut shapes of the other net cut"
if {$carried == 0} {
    error "eco: no supply tap was carried"
}
