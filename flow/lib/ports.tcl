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
