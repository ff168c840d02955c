set design beam_partition
set design_json designs/beam_partition.json
set flow_sdc constraints/beam_partition.sdc
set sram_macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set block_views {}
set flow_corners {slow fast}

# SYNTHESIS
set synthesis_blackboxes {}
set clock_period_ps 10000
set clock_gate_min_flops 4

# FLOORPLAN
# Standard-cell area of the routed partition without spares (buffers, delay cells, clock tree and antenna diodes
# included, fill excluded), to which the spare cells add their share. The outline is derived from it. Release 1.1's
# partition_15_eco1 had 606,672 um2, and the placement slew limit of release 2.0 added 9,614 um2 at the tree stage of
# a trial on that partition's placement.
set routed_cell_area 616286.0
set spare_cell_share 0.01
set utilization_target 0.52
# The top's cells (top_21_eco1 with its spares) fill about half of the top area between the channels, whose height and
# gaps are the top floorplan's.
set top_cell_area 338830.0
set top_cell_density 0.5
set channel_height 50.0
set partition_gap 30.0
set site_width 0.48
set row_height 3.78
set bank_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set peak_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set column_gap 20.0
set bank_halo 20.0
set peak_halo 10.0
set capped_strip_depth 40.0
set capped_strip_density 50
set capped_strip_pitch 9.6
set pin_layers {Metal3 Metal5}
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_routing_layer Metal5

# SCAN
set scan_chains {
    0 clk
    1 clk
}
set synchronizer_first_stages {}

# POWER GRID
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 100.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# PLACEMENT
set place_density 0.60
set port_buffer sg13g2_buf_4
set signal_estimate_layer Metal3
set clock_estimate_layer Metal4
# Wire capacitance in fF/um at nominal extraction, couplings and vias included, fitted by least squares to sign-off's
# extraction of the routed partition (run partition_13_eco5). The technology LEF gives about 0.09 fF/um on each layer,
# so estimates from it read 1.6 times below sign-off's slow corner in total and 2 times on nets over 0.2 pF.
set wire_capacitance {Metal2 0.14 Metal3 0.16 Metal4 0.14 Metal5 0.18}
set extraction_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
# Reset trees by the port or net at their root, with buffers from the leaves up and the kit's fanout limit
set reset_trees {rst_n}
set reset_tree_buffers {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_fanout 8
set placement_slew_limit_ns 0.6

# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
set clock_trunk_buffer sg13g2_buf_16
set clock_distribution_buffer sg13g2_buf_16
# Distribution nets of 4 loads, because routed nets of 8 reached 0.28 pF and 0.16 ns of wire delay at sign-off.
set clock_distribution_fanout 4
# Gate buffers by their number beside one gate, so that the 1x gate drives about one sg13g2_buf_16 input in every group.
set clock_gate_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4}
set clock_leaf_buffer sg13g2_buf_8
# Stands in for a clock gate on the registers that no gate drives. A 1x buffer has about the gate's delay into one
# buffer input (0.22 ns against 0.23 ns at the slow corner).
set clock_ungated_stage sg13g2_buf_1
set clock_ungated_leaves 3
set clock_fanout 8
set sram_trunk_buffer sg13g2_buf_16
set sram_leaf_buffer sg13g2_buf_8
# After the tree, the SRAM inputs are held to 90% of their slew limit, and their hold is repaired against the macro's
# hold time raised by a fifth (about 0.1 ns at the fast corner). Hold delay cells come in one drive only, and the
# macro's hold time rises with a sharper input, so these pins missed at sign-off where the rest of the block passed.
set cts_slew_margin 10
set sram_hold_check_derate 1.2

# ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set hold_margin_ns 0.03
# Repair on global routes keeps this much in reserve for the longer wires of detailed routing.
set route_slew_margin 20
set route_cap_margin 20
set route_setup_margin_ns 0.2
set antenna_diode sg13g2_antennanp
# The kit's deck credits a diode that only a higher metal joins. A stricter reading without that credit found two nets of
# partition_15_eco1 at ratios of 205.3 and 201.3 against 200, so the repair keeps twice the flow's margin.
set antenna_ratio_margin 40
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
