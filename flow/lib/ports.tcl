# PORT BUFFERS
# Every digital port reaches the logic through a buffer beside it. A port whose net meets anything but one buffer gets
# its own: an input's net keeps the port and feeds the buffer, which drives the old loads on a new net; an output's old
# net is renamed and drives the buffer, whose output takes a new net under the port's name. Clock ports are left to the
# trees. buffer_ports is not used, because it skips inputs under case analysis.
proc only_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc buffer_ports_at_pins {master_name clock_ports} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set core_box [$block getCoreArea]
    set count 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
        set iterms [$net getITerms]
        if {[$port getIoType] eq "INPUT"} {
            if {[llength $iterms] > 0 && [only_buffers $net]} continue
        } elseif {[llength $iterms] == 1 && [only_buffers $net]} {
            continue
        }
        set buffer [odb::dbInst_create $block $master port_buffer_$count]
        if {[$port getIoType] eq "INPUT"} {
            set inner [odb::dbNet_create $block port_buffer_net_$count]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            set port_name [$port getName]
            $net rename port_buffer_net_$count
            set outer [odb::dbNet_create $block $port_name]
            if {$outer eq "NULL"} {
                error "ports: no new net for $port_name"
            }
            $port disconnect
            $port connect $outer
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $outer
        }
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {min(max([$pin_box xMin], [$core_box xMin]), [$core_box xMax] - [$master getWidth])}]
        set y [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
    }
    puts "ports: $count port buffers"
    return $count
}

# Each port buffer takes the free slot nearest its pin and is fixed there before any legalization; one already fixed
# keeps its slot. Left at the pin, the
# buffers were moved by the legalizer among the cells beside the pins: up to 450 um at the top (run top_19) and 71 um in
# the partition (partition_15).
proc port_of {inst} {
    foreach terminal {A X} {
        set net [[$inst findITerm $terminal] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
            return [lindex [$net getBTerms] 0]
        }
    }
    error "ports: [$inst getName] reaches no port"
}

proc place_port_buffers {} {
    set block [ord::get_db_block]
    set site [ord::microns_to_dbu $::site_width]
    set row_height [ord::microns_to_dbu $::row_height]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [$box xMin] [$box xMax]
    }
    # Hard blockages (halos, capped strips) take the slots of every row that they cross
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        foreach row $rows {
            set row_y [lindex $row 1]
            if {$row_y < [$box yMax] && $row_y + $row_height > [$box yMin]} {
                dict lappend taken $row_y [$box xMin] [$box xMax]
            }
        }
    }
    set placed 0
    set farthest 0
    foreach inst [$block getInsts] {
        if {![string match port_buffer_* [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
        set pin_box [[lindex [[port_of $inst] getBPins] 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set best ""
        set nearest_rows [lsort -real -index 0 [lmap row $rows {list [expr {abs([lindex $row 1] + $height / 2 - $pin_y)}] {*}$row}]]
        foreach row $nearest_rows {
            lassign $row rise row_x0 row_y row_x1 orient
            if {$best ne "" && $rise >= [lindex $best 0]} break
            set x [expr {min(max($pin_x - $width / 2, $row_x0), $row_x1 - $width)}]
            set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
            # Nearest free slot of the row, searched outward from the pin
            for {set step 0} {$step < 400} {incr step} {
                set found ""
                foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
                    if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
                    set free 1
                    foreach {left right} [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
                        if {$candidate < $right && $candidate + $width > $left} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set found $candidate
                        break
                    }
                }
                if {$found ne ""} break
            }
            if {$found eq ""} continue
            set distance [expr {abs($found + $width / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $found $row_y $orient]
            }
        }
        if {$best eq ""} {
            error "ports: no free slot for [$inst getName]"
        }
        lassign $best distance x y orient
        dict lappend taken $y $x [expr {$x + $width}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set farthest [expr {max($farthest, $distance)}]
        incr placed
    }
    puts "ports: $placed port buffers fixed beside their pins, farthest [format %.1f [ord::dbu_to_microns $farthest]] um"
}

# PORT NETS
# Hold repair put its delay cells on the nets between ports and their buffers, which took inputs up to 37.2 um from
# their buffers (partition_17_eco1, top_23_eco1). Those nets are kept as they are, so hold delay goes behind the buffer.
proc keep_port_nets {} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match port_buffer_* [$inst getName]]} continue
        [[port_of $inst] getNet] setDoNotTouch 1
        incr kept
    }
    puts "ports: $kept port nets kept from repair"
}
