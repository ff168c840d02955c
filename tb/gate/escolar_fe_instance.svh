  wire [31:0] result_data;
  wire result_valid;
  wire [7:0] ring_out;
  wire [10:0] test_scan_out;
  wire test_mbist_done;
  wire test_mbist_fail;

  escolar_fe dut (
    .clk(clk),
    .rst_n(rst_n),
    .rf_data(64'd0),
    .rf_valid(1'b0),
    .rf_pulse_start(1'b0),
    .rf_ensemble_start(1'b0),
    .result_data(result_data),
    .result_valid(result_valid),
    .result_ready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(8'd0),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .test_scan_enable(test_scan_enable),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_mbist_enable(test_mbist_enable),
    .test_mbist_start(test_mbist_start),
    .test_mbist_done(test_mbist_done),
    .test_mbist_fail(test_mbist_fail)
  );
