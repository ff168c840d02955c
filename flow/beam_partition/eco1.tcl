# SETUP BY SIZING
# With the leaves kept off the peak memory, the route stage ended at -0.107 ns on its own extraction (partition_18)
# where partition_17's had +0.680 ns, and at -0.581 ns on sign-off's: the fanout chain of 1x buffers from
# u_sweep_control/accumulate_first_reg into g_lane[2] ran over longer wires below the peak memory. As in the top's
# round, drivers slower than 0.3 ns on paths within 0.3 ns of failing are upsized on the extracted wires, before any
# net is added.
source flow/lib/sizing.tcl
upsize_failing_paths 0.3 0.3 8
report_worst_slack -max

# SRAM INPUTS
# Repair's wire buffers drove five BIST address inputs of bank 0's SRAM over 400 um of wire, up to 0.759 ns of slew at
# the slow corner against the macro's 0.595 ns (partition_17_eco1's first sign-off), where the tree stage's estimate had
# held them to 90% of it. Each SRAM input over that share on the extracted wires gets a buffer beside its pin, beyond
# the halo, so that the long wire ends on a cell input. Repair itself is not run here: on these parasitics it took the
# antenna diodes for fanout and put buffers on nets that it then saw without wires.
set sram_slew_limit [expr {0.9 * 0.5952}]
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set sram_buffers 0
foreach macro $sram_macros {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew <= $sram_slew_limit} continue
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set inst [$iterm getInst]
            set box [$inst getBBox]
            set offset [dbu [expr {$bank_halo + 4.0}]]
            set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + $offset : [$box yMin] - $offset - [$sram_buffer getHeight]}]
            set buffer [odb::dbInst_create $db_block $sram_buffer sram_input_buffer_$sram_buffers]
            set inner [odb::dbNet_create $db_block sram_input_net_$sram_buffers]
            $iterm disconnect
            $iterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
            $buffer setLocation [[$iterm getBBox] xMin] $y
            $buffer setPlacementStatus PLACED
            incr sram_buffers
        }
    }
}
puts "eco: $sram_buffers SRAM inputs buffered beside their pins"

# SRAM INPUT DIODES
# The strict antenna probe found one gate inside g_bank[0]'s SRAM of partition_19_eco1 at a cumulative ratio of 229.3
# against 200, on A_ADDR[0]: the net runs 174 um on Metal4 from its buf_4 driver. OpenROAD's checker reads the same
# 229.30 at Metal4 but allows 28,272 there, since it credits the driver's diffusion, which the probe does not on that
# net. An SRAM input whose route stands over the flow's antenna margin with no diffusion credited takes a diode beside
# its pin, beyond the halo, so that the route's pin-side piece carries a diode on every layer. The check runs on the
# round's input database in a process of its own, since it changes the technology's antenna rules.
set diode_report $build/reports/eco$eco_round.sram_antenna.rpt
file delete $diode_report
exec env ANTENNA_DB=$build/[eco_input $eco_round]/$design.odb ANTENNA_REPORT=$diode_report \
    ANTENNA_SHARE=[expr {1.0 - $antenna_ratio_margin / 100.0}] \
    openroad -exit -no_init -threads 1 -log $build/logs/eco$eco_round.sram_antenna.log flow/lib/antenna_no_credit.tcl
if {![file exists $diode_report]} {
    error "eco: the antenna check without diffusion credit wrote no report"
}
set report [open $diode_report]
set diode_pins {}
set report_nets 0
while {[gets $report line] >= 0} {
    if {[regexp {^Net: } $line]} {
        incr report_nets
    } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master] && $master in $sram_macros} {
        lappend diode_pins $pin
    }
}
close $report
set diode_master [[ord::get_db] findMaster $antenna_diode]
set sram_diodes 0
foreach pin_name [lsort -unique $diode_pins] {
    set iterm [$db_block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: antenna report names an SRAM pin that the database lacks: $pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set offset [dbu [expr {$bank_halo + 4.0}]]
    set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + $offset : [$box yMin] - $offset - [$diode_master getHeight]}]
    set diode [odb::dbInst_create $db_block $diode_master sram_input_diode_$sram_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [[$iterm getBBox] xMin] $y
    $diode setPlacementStatus PLACED
    incr sram_diodes
}
puts "eco: $sram_diodes SRAM inputs take a diode beside their pins ($report_nets nets over the margin without diffusion credit)"

# CLOCK LEAVES
# A leaf of the ungated registers, which lie scattered, can span a few hundred micrometres: clkbuf_leaf_777 drove eight
# registers over 280 x 193 um at 315 ps of slew at the typical corner, where sign-off allows 150 ps. A clock pin reads
# about 1.4 times its typical slew at slow, so a leaf whose sinks see more than 0.19 ns at slow takes a copy on the same
# input, which drives the far half of its sinks, or a 16x drive where the input's driver has no fanout to spare.
source flow/lib/clock.tcl
set leaf_slew_limit 0.19
set strong_leaf [[ord::get_db] findMaster sg13g2_buf_16]
set split_leaves 0
set sized_leaves 0
set relaid_leaves {}
foreach leaf [$db_block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    set net [[$leaf findITerm X] getNet]
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slew <= $leaf_slew_limit} continue
    set input [[$leaf findITerm A] getNet]
    set input_loads 0
    foreach pin [$input getITerms] {
        if {[$pin isInputSignal]} {
            incr input_loads
        }
    }
    if {$input_loads >= $clock_fanout} {
        $leaf swapMaster $strong_leaf
        incr sized_leaves
        continue
    }
    set sinks [sinks_in_order $net]
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set x 0
    set y 0
    foreach sink $moved {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set copy [buffer_clock_sinks $input [$leaf getMaster] "[$leaf getName]_split" "[$net getName]_split" \
        [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}] $moved]
    lappend relaid_leaves $leaf $copy
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr split_leaves
}
puts "eco: $split_leaves clock leaves split, $sized_leaves widened"

# The round sees the leaves' new nets without wires (EST-0027), which put a register of a split leaf 0.11 ns later at
# the fast corner at sign-off than here (u_peak_tracker/command_enable_reg, hold -0.054 ns). Their clock pins take that
# much more hold uncertainty in this round's repair.
set relaid_pins {}
foreach leaf $relaid_leaves {
    lappend relaid_pins {*}[get_pins -of_objects [get_nets [[[$leaf findITerm X] getNet] getName]] -filter "direction == input"]
}
if {[llength $relaid_pins] > 0} {
    set_clock_uncertainty -hold [expr {0.05 + 0.12}] $relaid_pins
}

# HOLD ON SIGN-OFF PARASITICS
# The route stage repairs hold at 0.03 ns of margin on global routes. On sign-off's extraction of the routed partition a
# few endpoints came out under that margin at the fast corner (test_scan_in[0] to bank 0's first capture register at
# +0.007 ns, two window and sweep registers, two SRAM inputs at +0.03 ns). This round repairs hold on those parasitics.
# The margin is wider than the flow's, since the round's own buffers are seen without wires (EST-0027).
repair_timing -hold -hold_margin 0.06
report_worst_slack -min
report_worst_slack -max
