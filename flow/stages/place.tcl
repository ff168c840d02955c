source flow/lib/common.tcl
open_stage global_place
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Buffers that timing-driven placement kept were sized for the cells' places before any block step moved them, so they
# are removed and repair buffers the final placement afresh.
remove_buffers

# PORT BUFFERS
# A block that names a port buffer gets one beside each port's pin, clock ports aside, before repair buffers the rest.
if {[info exists port_buffer]} {
    source flow/lib/ports.tcl
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    buffer_ports_at_pins $port_buffer $clock_ports
    place_port_buffers
}

# RESET TREES
# Repair alone drove each reset through a chain of 1x and 2x fanout buffers (partition_15: eight levels, 4.2 ns from
# rst_n to the last register at the slow corner), so each reset named by the block gets its own tree first.
if {[info exists reset_trees]} {
    source flow/lib/trees.tcl
    foreach name $reset_trees {
        build_reset_tree [reset_tree_net $name] $reset_tree_buffers $reset_tree_fanout
    }
}

repair_design -slew_margin 20 -cap_margin 20

# LONG NETS
# The kit gives every cell, 1x ones included, the same limits of 0.3 pF and 2.5 ns, so repair leaves a 1x gate on a
# load that takes its slew to 2 ns at the slow corner. From about 0.6 ns of input slew the next gate's delay doubles
# (sg13g2_nand2_1 at 23 fF: 0.18 ns at 0.1 ns, 0.39 ns at 0.64 ns), so a block may hold this stage's repair to a
# tighter slew limit of its own. The limit stays in this session, and the constraints keep the kit's.
if {[info exists placement_slew_limit_ns]} {
    set_max_transition $placement_slew_limit_ns [current_design]
    repair_design -slew_margin 0 -cap_margin 20
}

# SPARE CELLS
if {[info exists spare_cell_share]} {
    source flow/lib/spares.tcl
    place_spare_cells $spare_cell_share
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
check_placement -verbose

# SUPPLY CHECK
check_supplies

save_stage place
estimate_parasitics -placement
report_stage place

# CONGESTION ESTIMATE
# A global route of the placed design, kept out of the database, tells whether the placement can be routed.
set_layer_adjustments $layer_adjustments
route_and_report_overflow place -allow_congestion -congestion_report_file $build/reports/place.congestion.rpt
