set block [ord::get_db_block]

# TREE BUILDING
# The tree is built here rather than by clock_tree_synthesis, whose binary H-tree put 12 to 15 stages after the root
# gate and balanced them with 79 delay buffers (2.76 ns of insertion at the slow corner, run partition_13_eco5). Every
# register gets the same stages: root buffer, trunk, distribution levels, its clock gate or a stand-in, a gate buffer
# and a leaf buffer, each driving at most the kit's fanout limit. Groups are cut by location, so every buffer drives a
# compact set of sinks.
source flow/lib/clock.tcl

# ROOT GATE
set root_gate ""
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set root_gate [$pin getInst]
    }
}
set gated_clock [[$root_gate findITerm GCLK] getNet]

# SRAM CLOCK PINS
# The SRAM pins are fed from their own branch below, so they leave the tree's net first.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
        [$inst findITerm $name] disconnect
    }
}

# ROOT BUFFER
# The root gate is a 1x cell. It drove 0.10 pF of tree wire at 0.64 ns of slew, so a buffer beside it takes its loads.
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set gate_box [$root_gate getBBox]
set root_buffer [buffer_clock_sinks $gated_clock $root_master clkbuf_root clknet_root \
    [expr {[$gate_box xMin] - [$root_master getWidth]}] [$gate_box yMin] [clock_loads $gated_clock]]
set root_net [[$root_buffer findITerm X] getNet]

# GATED REGISTERS
# A leaf buffer for every group of registers behind a gate, and a gate buffer beside the gate for every group of leaves.
# At the leaves' centre, a gate buffer hung a long wire on the 1x gate where a group spans a bank's capture registers
# (0.63 ns through the gate, against 0.18 ns beside it).
set gates 0
set ungated {}
foreach sink [clock_loads $root_net] {
    set inst [[lindex $sink 0] getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        lappend ungated $sink
        continue
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    set leaves [drive_groups $gate_net [clock_loads $gate_net] $clock_leaf_buffer leaf $clock_fanout]
    set gate_buffers [expr {([llength $leaves] + $clock_fanout - 1) / $clock_fanout}]
    set gate_buffer [lindex $clock_gate_buffers [expr {min($gate_buffers, [llength $clock_gate_buffers]) - 1}]]
    drive_groups $gate_net $leaves $gate_buffer gate $clock_fanout $inst
    incr gates
}

# UNGATED REGISTERS
# The registers on the root gate's own net are scattered over the partition. Each group of them gets a leaf buffer, and
# every few neighbouring leaves a gate buffer and a 1x buffer that stands in for a gate, so that their long wires fall
# in the distribution levels as a gate's do. With one gate buffer over scattered leaves, two of them were clocked
# 0.35 ns apart. With one leaf to each gate buffer, those branches came 0.15 ns ahead of the gated ones.
set ungated_leaves [drive_groups $root_net $ungated $clock_leaf_buffer leaf $clock_fanout]
foreach group [region_groups $ungated_leaves $clock_ungated_leaves] {
    set gate_buffer [drive_groups $root_net $group [lindex $clock_gate_buffers 0] gate $clock_ungated_leaves]
    drive_groups $root_net $gate_buffer $clock_ungated_stage ungated 1
}
puts "clock: $gates gated groups and [llength $ungated] ungated registers"

# DISTRIBUTION
# A level whose regions each hold one load is grouped across them.
set levels 0
while {[llength [clock_loads $root_net]] > $clock_distribution_fanout} {
    set loads [clock_loads $root_net]
    if {[llength [region_groups $loads $clock_distribution_fanout]] == [llength $loads]} {
        set clock_region_kinds leaf
    }
    drive_groups $root_net $loads $clock_distribution_buffer distribution $clock_distribution_fanout
    incr levels
}

# TRUNK
# The root gate stands at the pin edge, so the top distribution buffers were fed over 270 to 960 um of wire, and the
# far branch came 0.27 ns late at sign-off. A trunk buffer at their centre takes them, and the root buffer drives only
# the trunk and the SRAM branch.
drive_groups $root_net [clock_loads $root_net] $clock_trunk_buffer trunk $clock_distribution_fanout
puts "clock: $levels distribution levels, $clock_buffers_made buffers"

# SRAM BRANCH
# A leaf buffer at each SRAM's clock pins, and a trunk buffer at their centre fed from the root buffer. The branch skips
# the distribution, gate and leaf stages, so the SRAMs are clocked ahead of the registers, as their hold needs.
set leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
set sram_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    set pin_x [[$clock_pin getBBox] xMin]
    set box [$inst getBBox]
    set offset [dbu [expr {$bank_halo + 4.0}]]
    set leaf_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + $offset : [$box yMin] - $offset}]
    set leaf [odb::dbInst_create $block $leaf_master "[$inst getName]_clock_leaf"]
    $leaf setLocation $pin_x $leaf_y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "[$inst getName]_clock"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach name {A_CLK A_BIST_CLK} {
        [$inst findITerm $name] connect $leaf_net
    }
    lappend sram_leaves [sink_at [$leaf findITerm A]]
}
drive_groups $root_net $sram_leaves $sram_trunk_buffer sram_trunk $clock_fanout

detailed_placement
