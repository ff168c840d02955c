`timescale 1ns/1ps

module partition_reset_state_tb;

  localparam real RESET_NS = 640.0;   // minimum length of the core reset
  localparam real WINDOW_NS = 3000.0;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic seq_clock_enable;
  wire seq_busy;
  wire seq_sweeping;
  wire result_valid;
  wire [5:0] result_gate;
  wire [6:0] result_velocity;
  wire [40:0] result_energy;
  wire mbist_done;
  wire mbist_fail;
  wire [1:0] test_scan_out;

  beam_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .rf_write(1'b0),
    .rf_sample(16'd0),
    .rf_buffer(1'b0),
    .rf_pulse(3'd0),
    .rf_depth(10'd0),
    .seq_clock_enable(seq_clock_enable),
    .seq_memory_enable(1'b0),
    .seq_start(1'b0),
    .seq_buffer(1'b0),
    .seq_abort(1'b0),
    .seq_busy(seq_busy),
    .seq_sweeping(seq_sweeping),
    .result_valid(result_valid),
    .result_gate(result_gate),
    .result_velocity(result_velocity),
    .result_energy(result_energy),
    .result_credit(1'b0),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .test_mode(1'b0),
    .test_scan_enable(1'b0),
    .test_mbist_enable(1'b0),
    .test_scan_in(2'd0),
    .test_scan_out(test_scan_out)
  );

  always #5 clk = ~clk;

  `include "tb/gate/reset_checks.svh"

  task automatic check_all();
    `CHECK_PARTITION(dut)
  endtask

  // SEQUENCE
  // With +clock_enable=0 the root gate stays closed through the reset, so only the asynchronous resets act.
  real release_ns;
  int enable;

  initial begin
    if (!$value$plusargs("clock_enable=%d", enable)) $fatal(1, "reset: +clock_enable=0 or 1 is missing");
    seq_clock_enable = enable[0];
    #1.7;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    release_ns = $realtime;

    first_sample();
    while ($realtime < release_ns + WINDOW_NS) begin
      @(negedge clk);
      check_all();
      samples++;
    end

    $display("figure partition_enable_%0d_checked_signals %0d", enable, signals);
    $display("figure partition_enable_%0d_checked_bits %0d", enable, bits);
    $display("figure partition_enable_%0d_samples %0d", enable, samples);
    $display("figure partition_enable_%0d_unknown_samples %0d", enable, unknown_samples);
    if (unknown_samples == 0) $display("result PASS");
    else $display("result FAIL unknown %s with seq_clock_enable %0d", first_unknown, enable);
    $finish;
  end

endmodule
