set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal2 [$tech findLayer TopMetal2]
set top_metal1 [$tech findLayer TopMetal1]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 straps run the whole strip, and the top's TopMetal1 straps carry them down to its own rails.
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strip_strap_width -pitch $strip_strap_pitch \
    -offset [expr {$strip_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions' supply pins are TopMetal1 straps, which the strip's TopMetal2 straps join by TopVia2 alone.
define_pdn_grid -name partitions -macro -instances [dict keys $partitions] -voltage_domains CORE -halo "$partition_halo $partition_halo $partition_halo $partition_halo"
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# MANUFACTURING GRID
# pdngen offsets the TopMetal2 straps by a quarter pitch without rounding, which leaves them off the kit's 5 nm grid.
set grid [$tech getManufacturingGrid]
proc on_grid {value} {
    return [expr {round(double($value) / $::grid) * $::grid}]
}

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

foreach net {VDD VSS} {
    foreach box [metal2_boxes $net] {
        set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set gridded [lmap value $coordinates {on_grid $value}]
        if {$gridded eq $coordinates} continue
        set wire [$box getSWire]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $top_metal2 {*}$gridded $type
    }
}

# SUPPLY TAPS
# Each rail has three taps on each long edge, near 1/6, 1/2 and 5/6 of the length. A tap runs from the edge to its
# rail's nearest strap over the partitions, because a strap that lies wholly in the channel has no partition pin below
# it and would feed the partitions only through the top's TopMetal1. On its way the tap passes through gaps cut into the
# other rail's straps, 5 um clear on each side, and the outer rail's tap stands beside the other's gap.
set die [$block getDieArea]
set half_tap [expr {[dbu $tap_width] / 2}]
set clearance [dbu 5.0]
set channel [dbu $channel_height]

# Full straps of a net, which span the die from end to end.
proc strap_boxes {net} {
    set die [[ord::get_db_block] getDieArea]
    set boxes {}
    foreach box [metal2_boxes $net] {
        if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
            lappend boxes $box
        }
    }
    return $boxes
}

proc over_partitions {box} {
    return [expr {[$box yMax] > $::channel && [$box yMin] < [$::die yMax] - $::channel}]
}

proc edge_distance {box edge} {
    return [expr {$edge eq "south" ? [$box yMin] - [$::die yMin] : [$::die yMax] - [$box yMax]}]
}

# Cuts x0..x1 out of a strap, with the TopVia2 cuts of its wire that fall in the gap.
proc cut_gap {box x0 x1} {
    set wire [$box getSWire]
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
        odb::dbSBox_create $wire $::top_metal2 $bx0 $by0 $x0 $by1 $type
    }
    if {$x1 < $bx1} {
        odb::dbSBox_create $wire $::top_metal2 $x1 $by0 $bx1 $by1 $type
    }
}

proc supply_port {net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $net]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create [$block findNet $net] $net]
        $port setSigType [[$block findNet $net] getSigType]
        $port setIoType INOUT
    }
    return $port
}

# pdngen pins every strap and rail that meets the die edge, so those pins are removed and only the taps are pins.
foreach net {VDD VSS} {
    set port [$block findBTerm $net]
    if {$port eq "NULL"} continue
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
}

set carried 0
foreach edge {south north} {
    set outermost {}
    set target {}
    foreach net {VDD VSS} {
        set nearest ""
        foreach box [strap_boxes $net] {
            set distance [edge_distance $box $edge]
            if {$outermost eq "" || $distance < [lindex $outermost 0]} {
                set outermost [list $distance $net]
            }
            if {[over_partitions $box] && ($nearest eq "" || $distance < [lindex $nearest 0])} {
                set nearest [list $distance [$box yMin] [$box yMax]]
            }
        }
        if {$nearest eq ""} {
            error "grid: $net has no strap over the partitions"
        }
        dict set target $net [lrange $nearest 1 2]
    }
    set outer_net [lindex $outermost 1]

    foreach net {VDD VSS} {
        set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        set wire [lindex [[$block findNet $net] getSWires] 0]
        set pin [odb::dbBPin_create [supply_port $net]]
        $pin setPlacementStatus FIRM
        lassign [dict get $target $net] strap_y0 strap_y1
        if {$edge eq "south"} {
            set y0 [$die yMin]
            set y1 $strap_y1
        } else {
            set y0 $strap_y0
            set y1 [$die yMax]
        }
        foreach fraction {0.1666667 0.5 0.8333333} {
            set x [on_grid [expr {[$die xMin] + $fraction * [$die dx]}]]
            if {$net eq $outer_net} {
                incr x [expr {2 * $half_tap + 2 * $clearance}]
            }
            set x0 [expr {$x - $half_tap}]
            set x1 [expr {$x + $half_tap}]
            foreach box [metal2_boxes $other] {
                if {[$box xMax] <= $x0 - $clearance || [$box xMin] >= $x1 + $clearance} continue
                if {[$box yMax] <= $y0 - $clearance || [$box yMin] >= $y1 + $clearance} continue
                if {[$box getDX] <= 4 * [dbu $tap_width]} {
                    error "grid: a $other shape at [$box xMin] [$box yMin] stands in the way of a $net tap"
                }
                cut_gap $box [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]
            }
            odb::dbSBox_create $wire $top_metal2 $x0 $y0 $x1 $y1 STRIPE
            set pin_y0 [expr {$edge eq "south" ? $y0 : $y1 - [dbu $tap_depth]}]
            odb::dbBox_create $pin $top_metal2 $x0 $pin_y0 $x1 [expr {$pin_y0 + [dbu $tap_depth]}]
            incr carried
        }
    }
}
puts "supply taps: $carried taps, each to its rail's nearest strap over the partitions"

# ROUTING OFF TOPMETAL1 OVER PARTITIONS
# A partition's supply pins are TopMetal1 straps at a 50 um pitch, and the top's own TopMetal1 straps stand in the
# gaps beside them, one of them 0.6 um over u_beam3's edge. Signal and clock wires that climbed to TopMetal1 over a
# partition (211 um in all in top_24, every one of them there) left the router's one short: partition_route_net_442
# against VDD on TopMetal1 at u_beam3's west edge. The top keeps its wires off TopMetal1 over each partition's whole
# outline, pin strip included; the obstruction is made after the grid so that pdngen's TopVia2 onto the partitions'
# straps sees none of it.
foreach {name orientation} $partitions {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "grid: TopMetal1 kept from the top's routing over [expr {[llength $partitions] / 2}] partitions"
