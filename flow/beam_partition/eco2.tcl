# SECOND REPAIR ON SIGN-OFF PARASITICS
# The first round (run partition_13_eco1) met setup and hold, but the nets that it changed are seen without wires, so
# buffers that it added on long nets came out over the slew and capacitance limits once routed. This round repairs the
# nets that are still over with wider margins, and first takes delay buffers out of the clock branches that arrive
# late at the slow corner.

# CLOCK BRANCHES THAT ARRIVE LATE
# The tree builder balanced the peak tracker's and window 1's gates with delay buffers whose routed wires detour around
# the 64x64, so at the slow corner their registers are clocked up to 0.69 ns after the mean of the registers (run
# partition_13_eco1, limit 0.5 ns). For each register clocked more than the given amount after the mean, the nearest
# delay buffer (delaybuf_*, placed by the tree builder) on its clock path is removed and its loads take its input net,
# one buffer at a time until no register is that late. A buffer is not removed where a register behind it would then
# be clocked more than the amount before the mean. Only buffers that drive other tree buffers are taken: removing one
# that drives clock gates merged its gates' net with a leaf net on the far side of the 64x64, and the router then laid
# that net across the macro's Metal5 straps (12 shorts in a trial of round 2).
proc drives_only_buffers {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc clock_path_delay_buffer {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]] && [drives_only_buffers $inst]} { return $inst }
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

proc register_clock_arrivals {} {
    report_worst_slack -max
    set arrivals [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match RM_IHPSG13* [[[$pin instance] cell] name]]} continue
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} { dict set arrivals $pin $arrival }
    }
    return $arrivals
}

proc advance_late_clock_branches {limit_ns} {
    set removed {}
    for {set step 0} {$step < 8} {incr step} {
        set arrivals [register_clock_arrivals]
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set latest 0.0
        set late ""
        dict for {pin arrival} $arrivals {
            if {$arrival > $mean + $limit_ns && $arrival > $latest} {
                set latest $arrival
                set late $pin
            }
        }
        puts [format "clock branches: mean %.3f ns, latest %.3f ns at %s" $mean \
            [tcl::mathfunc::max {*}$values] [expr {$late eq "" ? "none over" : [get_full_name $late]}]]
        if {$late eq ""} break
        set buffer [clock_path_delay_buffer $late]
        if {$buffer eq ""} {
            puts "clock branches: no delay buffer on the clock path of [get_full_name $late]"
            break
        }
        set input_delay [expr {[clock_arrival [get_pins [$buffer getName]/X]] - [clock_arrival [get_pins [$buffer getName]/A]]}]
        set earliest ""
        dict for {pin arrival} $arrivals {
            if {[clock_path_delay_buffer $pin] eq $buffer && ($earliest eq "" || $arrival < $earliest)} {
                set earliest $arrival
            }
        }
        if {$earliest ne "" && $earliest - $input_delay < $mean - $limit_ns} {
            puts [format "clock branches: %s kept, its earliest register would be at %.3f ns" [$buffer getName] \
                [expr {$earliest - $input_delay}]]
            break
        }
        puts [format "clock branches: %s removed (%.3f ns)" [$buffer getName] $input_delay]
        lappend removed [$buffer getName]
        remove_buffers [$buffer getName]
    }
    return $removed
}

# SCAN OUTPUT BUFFERS
# A chain's last flop can stand far from its scan output port; chain 0 ends in the peak tracker, whose net to the
# port gave 3.0 ns of slew at the top's partition pins. Each scan output gets a buffer beside its port.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach port [$block getBTerms] {
    if {![regexp {^test_scan_out\[(\d+)\]$} [$port getName] -> chain]} continue
    set chain_end [$port getNet]
    set buffered [odb::dbNet_create $block scan_out_buffered_$chain]
    $port disconnect
    $port connect $buffered
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
    [$buffer findITerm A] connect $chain_end
    [$buffer findITerm X] connect $buffered
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min([$pin_box xMin], [[$block getCoreArea] xMax] - [$port_buffer getWidth] - [dbu 2.0])}]
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
}

set removed [advance_late_clock_branches 0.35]
if {[llength $removed] == 0} {
    puts "clock branches: no delay buffer removed"
}

# REPAIR
repair_design -slew_margin 30 -cap_margin 30
repair_timing -hold -hold_margin $hold_margin_ns
repair_timing -setup -setup_margin 0.1
