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

# SUPPLY TAPS
# Each rail has three taps on each long edge, near 1/6, 1/2 and 5/6 of the length. A tap of the rail whose strap is not
# outermost reaches the edge through a gap cut into the outer strap, at least 5 um from its ends.
# Full straps of a net on a layer, which span the die from end to end.
proc strap_boxes {net layer} {
    set die [[ord::get_db_block] getDieArea]
    set boxes {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
                lappend boxes $box
            }
        }
    }
    return $boxes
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

set die [$block getDieArea]
set half_tap [expr {[dbu $tap_width] / 2}]
set clearance [dbu 5.0]
foreach edge {south north} {
    set outermost {}
    foreach net {VDD VSS} {
        foreach box [strap_boxes $net $top_metal2] {
            set distance [expr {$edge eq "south" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax]}]
            if {$outermost eq "" || $distance < [lindex $outermost 0]} {
                set outermost [list $distance $net $box]
            }
        }
    }
    lassign $outermost distance outer_net outer_box

    # Each net's strap nearest the edge is found before the outer strap is cut, since its pieces no longer span the die.
    set nearest_strap {}
    foreach net {VDD VSS} {
        set nearest ""
        foreach box [strap_boxes $net $top_metal2] {
            set distance [expr {$edge eq "south" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax]}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $box]
            }
        }
        dict set nearest_strap $net [lindex $nearest 1]
    }
    foreach net {VDD VSS} {
        set strap [dict get $nearest_strap $net]
        set wire [lindex [[$block findNet $net] getSWires] 0]
        set pin [odb::dbBPin_create [supply_port $net]]
        $pin setPlacementStatus FIRM
        foreach fraction {0.1666667 0.5 0.8333333} {
            set x [expr {round([$die xMin] + $fraction * [$die dx])}]
            # The outer net's tap stands beside the gap that the other net's tap passes through.
            if {$net eq $outer_net} {
                incr x [expr {2 * $half_tap + 2 * $clearance}]
            }
            if {$net ne $outer_net} {
                set pieces [list [$outer_box xMin] [expr {$x - $half_tap - $clearance}] [expr {$x + $half_tap + $clearance}] [$outer_box xMax]]
                set outer_wire [$outer_box getSWire]
                set y0 [$outer_box yMin]
                set y1 [$outer_box yMax]
                odb::dbSBox_destroy $outer_box
                foreach via [$outer_wire getWires] {
                    if {![$via isVia] || [$via xMax] <= [lindex $pieces 1] || [$via xMin] >= [lindex $pieces 2]} continue
                    set definition [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
                    if {[$definition getTopLayer] ne $top_metal2} continue
                    if {[$via yMax] > $y0 && [$via yMin] < $y1} {
                        odb::dbSBox_destroy $via
                    }
                }
                odb::dbSBox_create $outer_wire $top_metal2 [lindex $pieces 0] $y0 [lindex $pieces 1] $y1 STRIPE
                set outer_box [odb::dbSBox_create $outer_wire $top_metal2 [lindex $pieces 2] $y0 [lindex $pieces 3] $y1 STRIPE]
            }
            if {$edge eq "south"} {
                set y0 [$die yMin]
                set y1 [$strap yMax]
            } else {
                set y0 [$strap yMin]
                set y1 [$die yMax]
            }
            odb::dbSBox_create $wire $top_metal2 [expr {$x - $half_tap}] $y0 [expr {$x + $half_tap}] $y1 STRIPE
            set pin_y0 [expr {$edge eq "south" ? $y0 : $y1 - [dbu $tap_depth]}]
            odb::dbBox_create $pin $top_metal2 [expr {$x - $half_tap}] $pin_y0 [expr {$x + $half_tap}] [expr {$pin_y0 + [dbu $tap_depth]}]
        }
    }
}
