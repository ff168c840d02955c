# TREES
# The core tree reaches the top's registers and the partitions' clock pins, whose insertion delay their timing views give.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets

# FANOUT
source flow/lib/clock.tcl
split_clock_fanout 8
detailed_placement

# PARTITION ANTENNA DIODES
# The partitions' abstract carries no antenna figures, so check_antennas can't see a long top net that ends on a
# partition input or starts at a partition output. A diode goes just outside the pin edge beside each partition input,
# and beside each top gate that a partition output drives. Detailed placement legalizes them.
set block [ord::get_db_block]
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
global_connect
puts "antenna: $diodes diodes at partition pins"
