`timescale 1ns/1ps

module reset_state_tb;

  localparam real RESET_NS = 640.0;   // minimum length of either reset
  localparam real WINDOW_NS = 3000.0;

  // DUT
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic test_scan_enable = 1'b0;
  logic [10:0] test_scan_in = '0;
  logic test_mbist_enable = 1'b0;
  logic test_mbist_start = 1'b0;

  `include "tb/gate/escolar_fe_instance.svh"

  // Both clocks run through the reset, with ring_clk out of phase with clk
  always #5 clk = ~clk;
  initial begin
    #3.3;
    forever #20 ring_clk = ~ring_clk;
  end

  `include "tb/gate/reset_checks.svh"

  task automatic check_all();
    // Top outputs
    `CHECK(dut.result_valid)
    `CHECK(dut.test_mbist_done)
    `CHECK(dut.test_mbist_fail)
    `CHECK(dut.ring_out)
    `CHECK(dut.test_scan_out)

    // Top controls
    `CHECK(dut.core_reset_n)
    `CHECK(dut.ring_reset_n)
    `CHECK(dut.beam_enable)
    `CHECK(dut.threshold)
    `CHECK(dut.collecting)
    `CHECK(dut.active_mask)
    `CHECK(dut.start_block)
    `CHECK(dut.start_event)
    `CHECK(dut.complete_event)
    `CHECK(dut.acquire_request)
    `CHECK(dut.writes_in_flight)
    `CHECK(dut.merge_active)
    `CHECK(dut.merge_valid)
    `CHECK(dut.merge_ready)
    `CHECK(dut.power_valid)
    `CHECK(dut.power_ready)
    `CHECK(dut.beam_busy)
    `CHECK(dut.drop_increment)
    `CHECK(dut.bist_active)
    `CHECK(dut.write_request)
    `CHECK(dut.write_acknowledge)
    `CHECK(dut.snapshot_request)
    `CHECK(dut.snapshot_acknowledge)

    // Partitions
    `CHECK_PARTITION(dut.u_beam0)
    `CHECK_PARTITION(dut.u_beam1)
    `CHECK_PARTITION(dut.u_beam2)
    `CHECK_PARTITION(dut.u_beam3)
  endtask

  // SEQUENCE
  real release_ns;

  initial begin
    // Every flop is unknown until the resets assert
    #1.7;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_ns = $realtime;

    // Count the signals once, then sample at every edge of either clock
    first_sample();
    while ($realtime < release_ns + WINDOW_NS) begin
      @(negedge clk or negedge ring_clk);
      check_all();
      samples++;
    end

    $display("figure reset_ns %0d", int'(RESET_NS));
    $display("figure top_checked_signals %0d", signals);
    $display("figure top_checked_bits %0d", bits);
    $display("figure top_samples %0d", samples);
    $display("figure top_unknown_samples %0d", unknown_samples);
    if (unknown_samples == 0) $display("result PASS");
    else $display("result FAIL unknown %s", first_unknown);
    $finish;
  end

endmodule
