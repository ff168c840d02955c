set block [ord::get_db_block]

# BUFFERS OF THE PLACE STAGE
# The place stage buffered the long nets on their straight lines, so those buffers are taken out before the
# partition routes are laid. No clock tree exists yet.
remove_buffers

# SCAN OUTPUT GATES
# Each scan output port takes an AND of its chain's last output and test_scan_enable, placed at the port. The mode
# constraints hold the scan enable low outside shift, so the ports are constant there, and the long routes from the
# east partitions' chains to the west edge are timed only at the shift period. The port's net keeps the port's name,
# since a net named after a port that no longer reaches it confuses later steps that find a port's net by name.
set gate_master [[ord::get_db] findMaster sg13g2_and2_2]
set scan_enable [[$block findBTerm test_scan_enable] getNet]
set gates 0
foreach port [$block getBTerms] {
    if {![regexp {^test_scan_out\[(\d+)\]$} [$port getName] -> chain]} continue
    set chain_end [$port getNet]
    $chain_end rename scan_chain_end_$chain
    set gated [odb::dbNet_create $block [$port getName]]
    $port disconnect
    $port connect $gated
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $gated
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $gate setLocation [dbu $core_margin] [$pin_box yMin]
    $gate setPlacementStatus PLACED
    incr gates
}
puts "scan: $gates scan outputs gated by test_scan_enable"

# PORT BUFFERS
# The place stage's port buffers went with the other buffers above, and buffer_ports, run here, wired registers to the
# net that the scan gate had taken from its port (run top_12), so the ports get the project's own buffers.
source flow/lib/ports.tcl
buffer_ports_at_pins sg13g2_buf_4 {clk ring_clk}

# Each port buffer takes the free slot nearest its pin, in the rows that the floorplan left beside the partitions, and is
# fixed there before any legalization. Left at the pin for the legalizer, the seventeen buffers of the ring and reset
# pins in the south-west corner filled the rows there, and ring_out[5]'s went 450 um east (run top_19), which gave that
# output 0.134 pF in the top's view.
place_port_buffers

# RESET TREES
# The place stage's buffers went above, so each synchronized reset gets its tree here. The partition routes below then
# put corner buffers on its branch to the outer partitions.
source flow/lib/trees.tcl
foreach name $reset_tree_nets {
    build_reset_tree [reset_tree_net $name] $reset_tree_buffers $reset_tree_fanout
}

# PARTITION ROUTES
# A net between an outer partition and the top area must run along a channel and along the gap beside the partition,
# about twice the straight distance that repair estimates. Repair also puts its buffers on that straight line, over the
# partitions. Each such pin therefore gets fixed buffers at the corners of its route: beside the pin, in the gap at the
# channel, and at the top area's edge in the channel. Repair then buffers the straight runs between them, whose
# estimates are right.
set route_master [[ord::get_db] findMaster sg13g2_buf_8]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set south_y [expr {($core_margin + $channel_height - $partition_halo) / 2.0}]
set north_y [expr {$die_height - $south_y}]
set columns {}
set edges {}
foreach {name orientation} $partitions {
    set box [[$block findInst $name] getBBox]
    lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
foreach {west east} [lrange $edges 1 end-1] {
    lappend columns [list [expr {$west + $partition_halo}] [expr {$east - $partition_halo}]]
}

proc column_of {x} {
    foreach column $::columns {
        if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
            return $column
        }
    }
    return ""
}

# The pin is cut from its net through a new buffer at (x, y), and the buffer's pin left on that net is returned. The
# new net must not share the buffer's name: OpenSTA reads such a SPEF name as the instance (STA-1652), which left 623
# nets without parasitics at sign-off in run top_11.
proc buffer_pin {pin x y} {
    global block route_master route_buffers
    set net [$pin getNet]
    set name partition_route_$route_buffers
    set buffer [odb::dbInst_create $block $route_master $name]
    set inner [odb::dbNet_create $block partition_route_net_$route_buffers]
    $pin disconnect
    $pin connect $inner
    if {[$pin isInputSignal]} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
        set outer [$buffer findITerm A]
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        set outer [$buffer findITerm X]
    }
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    incr route_buffers
    return $outer
}

# Mean place of the pins and ports at the other end of a partition pin's net: its driver, or its loads.
proc far_end {pin} {
    set xs {}
    set ys {}
    set net [$pin getNet]
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$pin isInputSignal] != [$other isOutputSignal]} continue
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            return ""
        }
        lappend xs [ord::dbu_to_microns [[$inst getBBox] xMin]]
        lappend ys [ord::dbu_to_microns [[$inst getBBox] yMin]]
    }
    foreach port [$net getBTerms] {
        set box [[lindex [$port getBPins] 0] getBBox]
        lappend xs [ord::dbu_to_microns [$box xMin]]
        lappend ys [ord::dbu_to_microns [$box yMin]]
    }
    if {[llength $xs] == 0} {
        return ""
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Registers and clock gates stay in the top area, where the tree can reach them. The placer pulls a beam's enable
# registers into the gap beside an outer partition, and the tree's leaf then spans the channel route unbuffered.
set top_column [column_of [expr {([lindex $edges 3] + [lindex $edges 4]) / 2.0}]]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set west [expr {[lindex $top_column 0] + 2.0}]
    set east [expr {[lindex $top_column 1] - 2.0 - $width}]
    if {$x >= $west && $x <= $east} continue
    set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    $inst setLocation [dbu [expr {$x < $west ? $west : $east}]] [dbu $y]
    incr moved
}
puts "route: $moved registers moved into the top area"

set route_buffers 0
set buffer_width [ord::dbu_to_microns [$route_master getWidth]]
foreach {name orientation} $partitions {
    set partition [$block findInst $name]
    set outline [$partition getBBox]
    if {$orientation eq "R0"} {
        set pin_x [expr {[ord::dbu_to_microns [$outline xMax]] + $partition_halo + 2.0}]
    } else {
        set pin_x [expr {[ord::dbu_to_microns [$outline xMin]] - $partition_halo - 2.0 - $buffer_width}]
    }
    set pin_column [column_of $pin_x]
    foreach pin [$partition getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] eq "clk"} continue
        set end [far_end $pin]
        if {$end eq ""} continue
        lassign $end end_x end_y
        if {$end_x >= [lindex $pin_column 0] && $end_x <= [lindex $pin_column 1]} continue

        set pin_y [ord::dbu_to_microns [[$pin getBBox] yMin]]
        set in_channel [expr {$end_y < $channel_height || $end_y > $die_height - $channel_height}]
        if {$in_channel} {
            set channel_y [expr {$end_y < $channel_height ? $south_y : $north_y}]
        } else {
            set channel_y [expr {$pin_y + $end_y > $north_y + $south_y ? $north_y : $south_y}]
        }
        set outer [buffer_pin $pin $pin_x $pin_y]
        set outer [buffer_pin $outer $pin_x $channel_y]
        set end_column [column_of $end_x]
        if {!$in_channel && $end_column ne ""} {
            set edge_x [expr {$end_x < $pin_x ? [lindex $end_column 1] - 10.0 - $buffer_width : [lindex $end_column 0] + 10.0}]
            buffer_pin $outer $edge_x $channel_y
        }
    }
}
puts "route: $route_buffers buffers at the corners of partition routes"

# REPAIR ON THE CORNERED ROUTES
# The margins exceed the place stage's because global routes add some length to every estimate.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25 -max_wire_length 600

# REPEATERS OVER PARTITIONS
# Repair spaces a long wire's buffers along the straight line between its ends. Where that line crosses a partition
# they stand over it, where there are no rows, and legalization takes each to the nearest row on either side. A net
# between the two sides then goes round by a channel: in top_16, seven 2-pin nets routed 2.9 to 3.1 mm for 1.6 mm
# between their ends. Most came from cells that global placement had left beside P0 and P3, which the global placement
# step now moves into the top area, but a net from the top area to a port on the west edge crosses in the same way.
# Each chain of such buffers is spread instead along a route clear of the partitions, an L where one is clear and
# otherwise down to the nearer channel, along it and up again, with one buffer on each corner. Repair then buffers the
# longer straight runs. A chain too short to hold every corner leaves a run over a partition, so the step repeats.
set outlines {}
foreach {name orientation} $partitions {
    set box [[$block findInst $name] getBBox]
    lappend outlines [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc box_centre {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc over_partition {inst} {
    lassign [box_centre [$inst getBBox]] x y
    foreach outline $::outlines {
        lassign $outline left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}

proc spans_overlap {a0 a1 b0 b1} {
    if {$a0 == $a1} {
        return [expr {$a0 > $b0 && $a0 < $b1}]
    }
    return [expr {max(min($a0, $a1), $b0) < min(max($a0, $a1), $b1)}]
}

# A level or upright run is clear if it keeps out of every partition less its halo, so that runs along a partition's
# edge and from its pins are clear.
proc run_is_clear {x0 y0 x1 y1} {
    foreach outline $::outlines {
        lassign $outline left bottom right top
        set left [expr {$left + $::partition_halo}]
        set right [expr {$right - $::partition_halo}]
        set bottom [expr {$bottom + $::partition_halo}]
        set top [expr {$top - $::partition_halo}]
        if {[spans_overlap $x0 $x1 $left $right] && [spans_overlap $y0 $y1 $bottom $top]} {
            return 0
        }
    }
    return 1
}

# Corners of a route from (x0, y0) to (x1, y1) that is clear of the partitions.
proc clear_route_corners {x0 y0 x1 y1} {
    if {[run_is_clear $x0 $y0 $x1 $y0] && [run_is_clear $x1 $y0 $x1 $y1]} {
        return [list [list $x1 $y0]]
    }
    if {[run_is_clear $x0 $y0 $x0 $y1] && [run_is_clear $x0 $y1 $x1 $y1]} {
        return [list [list $x0 $y1]]
    }
    set south [expr {abs($y0 - $::south_y) + abs($y1 - $::south_y)}]
    set north [expr {abs($y0 - $::north_y) + abs($y1 - $::north_y)}]
    set channel_y [expr {$south <= $north ? $::south_y : $::north_y}]
    return [list [list $x0 $channel_y] [list $x1 $channel_y]]
}

# Places of a net's driver pins, or of its loads.
proc pin_places {net side} {
    set places {}
    foreach pin [$net getITerms] {
        if {$side eq "driver" ? [$pin isOutputSignal] : [$pin isInputSignal]} {
            lappend places [box_centre [$pin getBBox]]
        }
    }
    foreach port [$net getBTerms] {
        if {($side eq "driver") == ([$port getIoType] eq "INPUT")} {
            lappend places [box_centre [$port getBBox]]
        }
    }
    return $places
}

proc mean_place {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The buffers of a chain go in order at even steps along the route through the given points. Then each corner takes
# the nearest buffer that is not yet on a corner and lies beyond the last one that is.
proc place_along_route {chain points} {
    set corner_distances {}
    set total 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend corner_distances $total
    }
    set corner_distances [lrange $corner_distances 0 end-1]
    set count [llength $chain]
    set distances {}
    for {set index 1} {$index <= $count} {incr index} {
        lappend distances [expr {$total * $index / ($count + 1)}]
    }
    set first 0
    foreach corner $corner_distances {
        set nearest ""
        for {set index $first} {$index < $count} {incr index} {
            if {$nearest eq "" || abs([lindex $distances $index] - $corner) < abs([lindex $distances $nearest] - $corner)} {
                set nearest $index
            }
        }
        if {$nearest eq ""} break
        lset distances $nearest $corner
        set first [expr {$nearest + 1}]
    }

    foreach buffer $chain distance $distances {
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$distance <= $length} break
            set distance [expr {$distance - $length}]
        }
        set fraction [expr {$length > 0 ? $distance / $length : 0.0}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        set master [$buffer getMaster]
        $buffer setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    }
}

proc spread_repeaters_over_partitions {} {
    set stranded [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [over_partition $inst]} {
            dict set stranded [$inst getName] $inst
        }
    }
    set chains 0
    while {[dict size $stranded] > 0} {
        # A chain starts at a buffer whose driver is not over a partition, or has been moved off it.
        set head ""
        dict for {name inst} $stranded {
            set driver ""
            foreach pin [[[$inst findITerm A] getNet] getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [[$pin getInst] getName]
                }
            }
            if {![dict exists $stranded $driver]} {
                set head $inst
                break
            }
        }
        set chain [list $head]
        dict unset stranded [$head getName]
        while {1} {
            set loads {}
            foreach pin [[[[lindex $chain end] findITerm X] getNet] getITerms] {
                if {[$pin isInputSignal]} {
                    lappend loads [$pin getInst]
                }
            }
            if {[llength $loads] != 1 || ![dict exists $stranded [[lindex $loads 0] getName]]} break
            lappend chain [lindex $loads 0]
            dict unset stranded [[lindex $loads 0] getName]
        }

        set start [mean_place [pin_places [[$head findITerm A] getNet] driver]]
        set end [mean_place [pin_places [[[lindex $chain end] findITerm X] getNet] loads]]
        set points [concat [list $start] [clear_route_corners {*}$start {*}$end] [list $end]]
        place_along_route $chain $points
        incr chains
    }
    return $chains
}

set round 0
while {[set chains [spread_repeaters_over_partitions]] > 0} {
    incr round
    puts "route: $chains repeater chains over partitions spread along clear routes, round $round"
    if {$round == 3} break
    estimate_parasitics -placement
    repair_design -slew_margin 25 -cap_margin 25 -max_wire_length 600
}

# GATE AREA ON LONG ROUTES
# A long channel route meets its receiving buffer's gate on Metal2 in the outer gap, where the router's diodes found no
# room: 6 nets stayed over the antenna ratio (up to 315 against 200) at the inputs of 4x wire-length buffers (run
# top_11), and two diodes placed beside each such input ahead of routing still left 2 (run top_13). An 8x buffer has
# 2.3 times the 4x buffer's gate area, so the same wire meets the ratio; every wire-length buffer (repair's wire* and
# max_length*, inside modules too) gets at least that drive, and the corner buffers above are 8x too.
set wide_master [[ord::get_db] findMaster sg13g2_buf_8]
set widened 0
foreach inst [$block getInsts] {
    if {![regexp {(^|/)(wire|max_length)\d+$} [$inst getName]]} continue
    if {[regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] && $drive < 8} {
        $inst swapMaster $wide_master
        incr widened
    }
}
puts "antenna: $widened wire-length buffers widened to 8x"
detailed_placement

# Nets that must still go round a partition, from a driver to a load with one between them.
set detours 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set drivers [pin_places $net driver]
    if {[llength $drivers] == 0} continue
    set start [lindex $drivers 0]
    foreach end [pin_places $net loads] {
        if {[llength [clear_route_corners {*}$start {*}$end]] > 1} {
            puts "route: [$net getName] goes round a partition"
            incr detours
            break
        }
    }
}
puts "route: $detours nets go round a partition"

# TREES
# Each partition clock pin gets a trunk of its own, and the tree builder builds the tree of the top's registers and
# clock gates alone. Given the partition pins too, it put them in one tree with the clock gates, whose long unbuffered
# branches gave u_beam3's pin 0.94 ns of slew at the slow corner, and it clocked the top's registers 4.15 ns late
# (top_21_eco1).
source flow/lib/clock.tcl
set clock_port [$block findBTerm clk]
set clock_port_net [$clock_port getNet]
lassign [box_centre [[lindex [$clock_port getBPins] 0] getBBox]] clock_x clock_y
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_width [ord::dbu_to_microns [$trunk_master getWidth]]

# CORE ROOT
# The port's net keeps only this root and the trunks' heads.
set core_sinks {}
foreach pin [$clock_port_net getITerms] {
    if {![[[$pin getInst] getMaster] isBlock]} {
        lappend core_sinks [list $pin]
    }
}
set core_head [buffer_clock_sinks $clock_port_net $trunk_master clkbuf_core_root clknet_core_root \
    [dbu [expr {$clock_x - $trunk_width / 2}]] [dbu $core_margin] $core_sinks]

# CLOCK GATES
# The tree builder moves each clock gate on a clock's own net to the middle of its registers, but it does not look past
# a buffer such as the core root. The gates behind the core root are moved here instead: left where placement put them,
# u_rf_capture's gates drove up to 670 um of wire to their trees (0.56 ns of slew at the slow corner).
set gate_nets [list [[$core_head findITerm X] getNet]]
set moved_gates 0
while {[llength $gate_nets]} {
    set net [lindex $gate_nets 0]
    set gate_nets [lrange $gate_nets 1 end]
    foreach pin [$net getITerms] {
        set gate [$pin getInst]
        set output [$gate findITerm GCLK]
        if {![$pin isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [clock_loads [$output getNet]]
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
        lappend gate_nets [$output getNet]
        incr moved_gates
    }
}
puts "clock: $moved_gates clock gates moved to the middle of their registers"

# PARTITION TRUNKS
# A trunk runs from the port up to the middle of the south channel, along it to the column beside the partition's pin
# edge, and up that column to the pin: the gap beside an outer partition, the top area's edge beside an inner one. Its
# repeaters stand at the port, every trunk spacing along the route where a row lies, and beside the pin. The outer gaps
# have rows only in the pin band, so the climb from the channel to the band is one wire.
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc row_near {x y} {
    foreach box $::row_boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && abs(($bottom + $top) / 2.0 - $y) <= $top - $bottom} {
            return 1
        }
    }
    return 0
}

proc route_point {points distance} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length} {
            set fraction [expr {$length > 0 ? $distance / $length : 0.0}]
            return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $points end]
}

set trunk_heads [dict create]
foreach {name orientation} $partitions {
    set pin [[$block findInst $name] findITerm clk]
    lassign [box_centre [$pin getBBox]] pin_x pin_y
    set side [expr {$orientation eq "R0" ? 1 : -1}]
    set column_x [expr {$pin_x + $side * ($partition_halo + 2.0 + $trunk_width / 2)}]
    set points [list [list $clock_x $clock_y] [list $clock_x $south_y] [list $column_x $south_y] \
        [list $column_x $pin_y]]
    set length [expr {abs($column_x - $clock_x) + abs($pin_y - $clock_y)}]
    set distances {}
    set distance 0.0
    while {$distance < $length - $clock_trunk_spacing / 2} {
        if {[row_near {*}[route_point $points $distance]]} {
            lappend distances $distance
        }
        set distance [expr {$distance + $clock_trunk_spacing}]
    }
    lappend distances $length

    # Built from the pin back to the port, each repeater taking the one after it as its sink.
    set sink $pin
    for {set index [expr {[llength $distances] - 1}]} {$index >= 0} {incr index -1} {
        lassign [route_point $points [lindex $distances $index]] x y
        set buffer [buffer_clock_sinks [$sink getNet] $trunk_master clkbuf_trunk_${name}_$index \
            clknet_trunk_${name}_$index [dbu [expr {$x - $trunk_width / 2}]] [dbu [expr {$y - $row_height / 2}]] \
            [list [list $sink]]]
        # The tree builder leaves a net alone once one of its own kind of buffers is on it.
        $buffer setSourceType TIMING
        set sink [$buffer findITerm A]
    }
    dict set trunk_heads $name $buffer
    puts "clock: trunk to $name/clk, [format %.0f $length] um, [llength $distances] repeaters"
}

# Delay buffers ahead of a branch's head, beside it. Returns the new head.
set clock_delays_made 0
proc delay_clock_branch {head count} {
    set master [[ord::get_db] findMaster $::clock_delay_buffer]
    set box [$head getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set head [buffer_clock_sinks [[$head findITerm A] getNet] $master clkbuf_delay_$::clock_delays_made \
            clknet_delay_$::clock_delays_made [$box xMin] [$box yMin] [list [list [$head findITerm A]]]]
        $head setSourceType TIMING
        incr ::clock_delays_made
    }
    return $head
}

# Arrivals are read from the search, which the slack brings up to date.
proc pin_arrival {name} {
    sta::worst_slack_cmd max
    return [clock_arrival [get_pins $name/clk]]
}

# TRUNK BALANCE
# The inner trunks are about half as long as the outer ones. Their heads take delay buffers until every partition pin
# sees the latest pin's arrival at the slow corner, to within half a buffer's delay, which is measured as the rounds go.
set_propagated_clock [get_clocks clk]
set delay_step $clock_delay_step_ns
for {set round 1} {$round <= 4} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach {name orientation} $partitions {
        dict set arrivals $name [pin_arrival $name]
    }
    if {$round > 1} {
        set gained 0.0
        foreach {name count} $delayed {
            set gained [expr {$gained + ([dict get $arrivals $name] - [dict get $before $name]) / $count}]
        }
        set delay_step [expr {max(0.01, $gained / ([llength $delayed] / 2))}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "clock: trunk round $round, pins [join [lmap {name arrival} $arrivals {format %s=%.3f $name $arrival}]] ns"
    set delayed {}
    dict for {name arrival} $arrivals {
        set count [expr {round(($latest - $arrival) / $delay_step)}]
        if {$count == 0} continue
        dict set trunk_heads $name [delay_clock_branch [dict get $trunk_heads $name] $count]
        lappend delayed $name $count
    }
    if {![llength $delayed]} break
    set before $arrivals
}

# CORE TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets

# FANOUT
# A split copy shares its buffer's input net. Left at the centroid of the sinks that it takes, it hangs an unbuffered
# branch of that net across the tree, so it is moved beside its original, whose net to those sinks it halves.
split_clock_fanout 8
foreach copy [$block getInsts] {
    if {![regexp {^(.*)_split_\d+$} [$copy getName] -> original_name]} continue
    set original [$block findInst $original_name]
    $copy setLocation {*}[$original getLocation]
}
detailed_placement

# CORE BALANCE
# A partition's registers follow its clock pin by the insertion that the partition's slow view states: its earliest and
# latest register arrival with the variation (min_ and max_clock_tree_path), indexed by the pin's slew. The trunks
# deliver a sharp edge, so the first entry of each table holds, and their middle stands for the partitions' mean
# register arrival, which the top's registers are balanced against so that both directions across the boundary keep
# the same share of the clock. The tree builder delays the core tree by about the latest arrival ahead of the core root
# (eight buffers on top_21's placement). What is left is trimmed here, by delay buffers ahead of the core root, or at
# the trunks' heads where the core tree is the later.
set view_file [open [lindex $block_views 1]_slow.lib]
set view_text [read $view_file]
close $view_file
set tree_arrivals {}
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path\s*;\s*cell_rise\s*\(\s*\w*\s*\)\s*\{\s*(?:index_1\s*\(\s*"[^"]*"\s*\)\s*;\s*)?values\s*\(\s*"([0-9.]+)}]
    if {[regexp -all $pattern $view_text] != 1} {
        error "clock: the partition's slow view must give exactly one ${kind}_clock_tree_path"
    }
    regexp $pattern $view_text -> arrival
    lappend tree_arrivals $arrival
}
set partition_insertion [expr {([lindex $tree_arrivals 0] + [lindex $tree_arrivals 1]) / 2.0}]
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set pins [lmap {name orientation} $partitions {pin_arrival $name}]
    set registers {}
    foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend registers $arrival
        }
    }
    set core [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set partition_registers [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $partition_insertion}]
    set lag [expr {$partition_registers - $core}]
    puts [format "clock: core round %d, top registers %.3f ns, partition pins %s ns plus %.3f ns" $round $core \
        [join [lmap arrival $pins {format %.3f $arrival}] /] $partition_insertion]
    set count [expr {round(abs($lag) / $delay_step)}]
    if {$count == 0} break
    if {$lag > 0} {
        set core_head [delay_clock_branch $core_head $count]
    } else {
        dict for {name head} $trunk_heads {
            dict set trunk_heads $name [delay_clock_branch $head $count]
        }
    }
    detailed_placement
}
puts "clock: $clock_delays_made delay buffers"

# CLOCK PORT BUFFER
# The trunks' first repeaters stand up to 400 um from the port, so the port's net ran 1,390 um (top_23_eco1), and the
# top's view counted that wire into its clock-tree arcs, 0.013 ns above flat timing's arrival from the port's nearest
# load at the slow corner. One buffer in the free slot nearest the pin takes every load of the port, after the balance,
# which it delays alike.
buffer_clock_sinks $clock_port_net $trunk_master port_buffer_clk clknet_port \
    [dbu [expr {$clock_x - $trunk_width / 2}]] [dbu $core_margin] [clock_loads $clock_port_net]
place_port_buffers

# PARTITION ANTENNA DIODES
# The partitions' abstract carries no antenna figures, so check_antennas can't see a long top net that ends on a
# partition input or starts at a partition output. A diode goes just outside the pin edge beside each partition input,
# and beside each top gate that a partition output drives. Detailed placement legalizes them.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach {name orientation} $partitions {
    set partition [$block findInst $name]
    set outline [$partition getBBox]
    if {$orientation eq "R0"} {
        set pin_edge_x [expr {[$outline xMax] + [dbu $partition_halo]}]
    } else {
        set pin_edge_x [expr {[$outline xMin] - [dbu $partition_halo] - [$diode_master getWidth]}]
    }
    foreach pin [$partition getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set places {}
        if {[$pin isInputSignal]} {
            lappend places [list $pin_edge_x [[$pin getBBox] yMin]]
        } else {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
                lappend places [list [[[$sink getInst] getBBox] xMin] [[[$sink getInst] getBBox] yMin]]
            }
        }
        foreach place $places {
            set diode [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
            $diode setLocation {*}$place
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "antenna: $diodes diodes at partition pins"
