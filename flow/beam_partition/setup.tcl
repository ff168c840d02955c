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
# Standard-cell area of the routed partition before fill (run partition_11: buffers, delay cells, clock tree and antenna
# diodes included), from which the frozen outline is derived.
set routed_cell_area 637907.0
set utilization_target 0.52
# Width holds two bank columns and their 20 um gap, rounded up to whole sites so that the core is the die.
# Height is the specification's H, rounded up to whole rows.
set site_width 0.48
set row_height 3.78
set die_width [expr {ceil((2 * 784.48 + 20.0) / $site_width) * $site_width}]
set die_height [expr {ceil((1169000.0 + $routed_cell_area / $utilization_target) / 1589.0 / $row_height) * $row_height}]
set bank_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set peak_macro RM_IHPSG13_1P_64x64_c2_bm_bist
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
set signal_estimate_layer Metal3
set clock_estimate_layer Metal4

# CLOCK TREE
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set sram_trunk_buffer sg13g2_buf_16
set sram_leaf_buffer sg13g2_buf_8
set sram_clock_delay sg13g2_dlygate4sd3_1
set sram_clock_delay_cells 1

# ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set hold_margin_ns 0.03
# Hold margin of the round on the routed wires' own extraction, which reads a little kinder than sign-off's corners.
set route_hold_margin_ns 0.08
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
