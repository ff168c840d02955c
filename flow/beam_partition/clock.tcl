set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAM inputs need up to 1.2 ns of hold at the slow corner, so the SRAM clock pins are taken off the tree before it
# is built and fed from a short branch at the root afterwards, about 0.8 ns ahead of the flops.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
        set pin [$inst findITerm $name]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets

# SRAM BRANCH
# Delay cells and a trunk buffer beside the root gate drive a leaf buffer at each SRAM's clock pins. Without the delay
# cells the branch led the registers by 1.3 to 1.5 ns at the slow corner, where about 0.8 ns is wanted.
set root_gate ""
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set root_gate [$pin getInst]
    }
}
set gated_clock [[$root_gate findITerm GCLK] getNet]
set trunk_master [[ord::get_db] findMaster $sram_trunk_buffer]
set leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
set gate_box [$root_gate getBBox]
set delay_master [[ord::get_db] findMaster $sram_clock_delay]
set previous $gated_clock
for {set index 0} {$index < $sram_clock_delay_cells} {incr index} {
    set delay [odb::dbInst_create $block $delay_master sram_clock_delay_$index]
    $delay setLocation [expr {[$gate_box xMin] - ($index + 1) * [$delay_master getWidth]}] [$gate_box yMin]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $previous
    set previous [odb::dbNet_create $block sram_clock_delayed_$index]
    $previous setSigType CLOCK
    [$delay findITerm X] connect $previous
}
set trunk [odb::dbInst_create $block $trunk_master sram_clock_trunk]
$trunk setLocation [expr {[$gate_box xMin] - [$trunk_master getWidth]}] [expr {[$gate_box yMin] - [$gate_box getDY]}]
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect $previous
set trunk_net [odb::dbNet_create $block sram_branch_clock]
$trunk_net setSigType CLOCK
[$trunk findITerm X] connect $trunk_net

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
    [$leaf findITerm A] connect $trunk_net
    set leaf_net [odb::dbNet_create $block "[$inst getName]_clock"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach name {A_CLK A_BIST_CLK} {
        [$inst findITerm $name] connect $leaf_net
    }
}

# FANOUT
source flow/lib/clock.tcl
split_clock_fanout 8
detailed_placement
