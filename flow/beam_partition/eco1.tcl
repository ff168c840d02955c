# SLEWS ON SIGN-OFF PARASITICS
# Repair's wire buffers drove five BIST address inputs of bank 0's SRAM over 400 um of wire, up to 0.759 ns of slew at
# the slow corner against the macro's 0.595 ns (partition_17_eco1's sign-off), where the tree stage's estimate had held
# them to 90% of it. Repair holds them to that margin again here, on the extracted wires.
repair_design -slew_margin $cts_slew_margin

# CLOCK LEAVES
# A leaf of the ungated registers, which lie scattered, can span a few hundred micrometres: clkbuf_leaf_777 drove eight
# registers over 280 x 193 um at 315 ps of slew at the typical corner, where sign-off allows 150 ps. Each leaf whose
# sinks span more than this half-perimeter gets a copy on the same input, which takes the far half of its sinks, and
# the leaf's own net is routed again.
source flow/lib/clock.tcl
set leaf_span_limit [dbu 250.0]
set split_leaves 0
foreach leaf [$db_block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    set net [[$leaf findITerm X] getNet]
    set sinks [sinks_in_order $net]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $leaf_span_limit} continue
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set x 0
    set y 0
    foreach sink $moved {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    buffer_clock_sinks [[$leaf findITerm A] getNet] [$leaf getMaster] "[$leaf getName]_split" "[$net getName]_split" \
        [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}] $moved
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr split_leaves
}
puts "eco: $split_leaves clock leaves split"

# HOLD ON SIGN-OFF PARASITICS
# The route stage repairs hold at 0.03 ns of margin on global routes. On sign-off's extraction of the routed partition a
# few endpoints came out under that margin at the fast corner (test_scan_in[0] to bank 0's first capture register at
# +0.007 ns, two window and sweep registers, two SRAM inputs at +0.03 ns). This round repairs hold on those parasitics.
# The margin is wider than the flow's, since the round's own buffers are seen without wires (EST-0027).
repair_timing -hold -hold_margin 0.06
report_worst_slack -min
report_worst_slack -max
