set design escolar_fe
set design_json design.json
set flow_sdc constraints/escolar_fe.sdc
set sram_macros {}
set block_views [list beam_partition build/beam_partition/views/beam_partition]
set flow_corners {slow fast}

# SYNTHESIS
set synthesis_blackboxes {beam_partition}
set clock_period_ps 10000
set clock_gate_min_flops 4

# FLOORPLAN
# The channel height closes the 5:1 outline around the partition's height and is the one free size.
set site_width 0.48
set row_height 3.78
set channel_height 50.0
set partition_gap 30.0
set pin_band_margin 20.0
set partition_halo 5.0
set core_margin 2.0
set partitions {u_beam0 R0 u_beam1 R0 u_beam2 MY u_beam3 MY}
set pin_layers {Metal3 Metal5}
set edge_pin_layers {Metal2 Metal4}
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set top_routing_layer TopMetal1

# SCAN
set scan_chains {
    8 clk
    9 clk
    10 ring_clk
}
set synchronizer_first_stages {*/metastable_reg}

# POWER GRID
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 100.0
set strip_strap_width 10.0
set strip_strap_pitch 60.0
set tap_width 30.0
set tap_depth 10.0

# PLACEMENT
set place_density 0.55
# Spare cells go in at the place stage, after which the tree stage's trunks, corner buffers and hold repair add about
# 40% to the top's cell area (place 237,218 um2, tree stage 314,962 um2 in a trial on the 2.0 outline), so the share
# is taken larger here to come to about 1% of the final area.
set spare_cell_share 0.014
# Synchronized resets, with buffers from the leaves up and the kit's fanout limit; the tree stage builds them
set reset_tree_nets {core_reset_n ring_reset_n}
set reset_tree_buffers {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_fanout 8
set signal_estimate_layer Metal3
set clock_estimate_layer Metal4

# CLOCK TREE
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spacing 400.0
set clock_delay_buffer sg13g2_buf_4
set clock_delay_step_ns 0.12

# ROUTING
# The top's cells are sparse, at about 10% utilization, so its layers keep little in reserve for pin access. The outer
# gaps need most of their upright tracks for the 106 wires of each outer partition.
set layer_adjustments {Metal2 0.1 Metal3 0.15 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set hold_margin_ns 0.03
# Hold margin of the round on the routed wires' own extraction, which reads a little kinder than sign-off's corners.
set route_hold_margin_ns 0.08
set antenna_diode sg13g2_antennanp

# VIEWS
# Inputs that an absolute delay bounds (the resets, BIST start and BIST mode, which are asynchronous) or that are static in
# every mode (test_mode and test_scan_enable, which reach both clocks) keep the checks of write_timing_model in the top's
# view.
set view_model_checks {rst_n ring_rst_n test_mbist_start test_mode test_scan_enable test_mbist_enable}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
