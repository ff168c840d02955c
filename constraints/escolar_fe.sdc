if {![info exists clock_period]} {
    set clock_period 10.0
}
if {![info exists ring_period]} {
    set ring_period 40.0
}

# CLOCKS
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PARTITION TIMING MODEL
# The partition's timing view gives each arc one delay, its late one without derates, since a timer keeps one arc of a
# kind between two pins. Its early delay is at least 0.9547 of it at fast, 0.9608 at typical and 0.9673 at slow
# (partition_17_eco1, the share that each view states), so the model's early derate is the cells' 0.95 times that
# share, less 0.005 as a guard band. Its late derate has 0.01 of guard band over the cells' 1.05. Both bands cover
# the views' interpolation, which flat timing checks pin by pin (ESCOLAR-FE integration notes, Timing views).
set partition_early_derates {slow 0.913 typical 0.907 fast 0.901}
# A model whose library names no corner (sign-off's stand-in before the partition is built) takes the smallest.
foreach partition_model [get_lib_cells -quiet */beam_partition] {
    set partition_early_derate [tcl::mathfunc::min {*}[dict values $partition_early_derates]]
    if {[regexp {_(slow|typ|fast)/} [get_full_name $partition_model] -> partition_corner]} {
        set partition_early_derate [dict get $partition_early_derates [string map {typ typical} $partition_corner]]
    }
    set_timing_derate -early $partition_early_derate -cell_delay $partition_model
    set_timing_derate -late 1.06 -cell_delay $partition_model
}

# PORT DRIVERS AND LOADS
# The timing views are written without drivers, because write_timing_model would count the driving cell into every arc.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# RF INPUT
set_input_delay {*}$core_outside -max 4.0 [get_ports {rf_*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rf_*}]

# RESULT OUTPUT
set_output_delay {*}$core_outside -max 4.5 [get_ports {result_data* result_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {result_data* result_valid}]
set_input_delay {*}$core_outside -max 4.5 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports result_ready]

# REGISTER RING
set_input_delay {*}$ring_outside -max 18.0 [get_ports {ring_in*}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in*}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {ring_out*}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out*}]

# STATIC TEST CONTROLS
# The flow reads this file without a mode, so that repair sees scan and functional paths together. The test controls are
# static in every mode and sign-off holds them by case analysis, so here they are only bounded by the shift period.
if {![info exists sdc_mode]} {
    set_max_delay 50.0 -from [get_ports {test_mode test_scan_enable}]
    # The scan outputs are gated by the scan enable, which the modes hold low outside shift, so here they are also
    # bounded by the shift period.
    set_max_delay 50.0 -to [get_ports {test_scan_out*}]
}

# TEST ACCESS
set_input_delay {*}$core_outside -max 5.0 [get_ports {test_mode test_scan_enable}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode test_scan_enable}]
set_input_delay {*}$core_outside -max 5.0 [get_ports {test_scan_in[0] test_scan_in[1] test_scan_in[2] test_scan_in[3] test_scan_in[4] test_scan_in[5] test_scan_in[6] test_scan_in[7] test_scan_in[8] test_scan_in[9]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_scan_in[0] test_scan_in[1] test_scan_in[2] test_scan_in[3] test_scan_in[4] test_scan_in[5] test_scan_in[6] test_scan_in[7] test_scan_in[8] test_scan_in[9]}]
set_output_delay {*}$core_outside -max 5.0 [get_ports {test_scan_out[0] test_scan_out[1] test_scan_out[2] test_scan_out[3] test_scan_out[4] test_scan_out[5] test_scan_out[6] test_scan_out[7] test_scan_out[8] test_scan_out[9]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {test_scan_out[0] test_scan_out[1] test_scan_out[2] test_scan_out[3] test_scan_out[4] test_scan_out[5] test_scan_out[6] test_scan_out[7] test_scan_out[8] test_scan_out[9]}]
set_input_delay {*}$ring_outside -max 5.0 [get_ports {test_scan_in[10]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {test_scan_in[10]}]
set_output_delay {*}$ring_outside -max 5.0 [get_ports {test_scan_out[10]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {test_scan_out[10]}]
set_output_delay {*}$core_outside -max 5.0 [get_ports {test_mbist_done test_mbist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {test_mbist_done test_mbist_fail}]

# ASYNCHRONOUS INPUTS
# The core reset asserts at once and is released by its synchronizer, so only its delay to the first stages is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# The core reset has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# The ring reset asserts at once and is released by its synchronizer, so only its delay to the first stages is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset has no hold relation to either clock.
set_false_path -hold -from [get_ports ring_rst_n]
# The BIST start comes from the test controller's clock and enters through a bit synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports test_mbist_start]
# The BIST start has no hold relation to the core clock.
set_false_path -hold -from [get_ports test_mbist_start]
# The BIST mode comes from the TAP asynchronously to clk, and every core consumer and partition takes the output of its
# bit synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports test_mbist_enable]
# The BIST mode has no hold relation to the core clock.
set_false_path -hold -from [get_ports test_mbist_enable]

# CLOCK DOMAIN CROSSINGS
# Ring to core crossings pass a synchronizer or the write handshake, so they are bounded by one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core crossings have no hold relation, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring crossings pass a synchronizer or the status handshake, so they are bounded by one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring crossings have no hold relation, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
