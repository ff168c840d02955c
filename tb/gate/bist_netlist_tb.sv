`timescale 1ns/1ps

module bist_netlist_tb;

  localparam int DONE_EDGE = 10260;     // test_mbist_done after the rising edge of test_mbist_start
  localparam int TIMEOUT_EDGES = 12000;

  // DUT
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic test_scan_enable = 1'b0;
  logic [10:0] test_scan_in = '0;
  logic test_mbist_enable = 1'b1;
  logic test_mbist_start = 1'b0;

  `include "tb/gate/escolar_fe_instance.svh"

  always #5 clk = ~clk;
  initial begin
    #3.3;
    forever #20 ring_clk = ~ring_clk;
  end

  int edges;
  int done_edge;

  initial begin
    // Both resets for 100 core cycles, past the minimum of 640 ns
    repeat (100) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0) begin
      $display("result FAIL test_mbist_done %b test_mbist_fail %b after reset", test_mbist_done, test_mbist_fail);
      $finish;
    end

    // Start away from the clock edge, so the synchronizer takes it at the next edge
    test_mbist_start = 1'b1;
    done_edge = 0;
    for (edges = 1; edges <= TIMEOUT_EDGES && done_edge == 0; edges++) begin
      @(negedge clk);
      if (edges == 4) test_mbist_start = 1'b0;
      if (test_mbist_done === 1'b1) done_edge = edges;
    end

    if (done_edge == 0) begin
      $display("result FAIL test_mbist_done %b after %0d edges", test_mbist_done, TIMEOUT_EDGES);
      $finish;
    end
    $display("figure mbist_done_cycles %0d", done_edge);
    $display("figure mbist_done_specified_cycles %0d", DONE_EDGE);
    $display("figure mbist_fail %b", test_mbist_fail);
    for (int beam = 0; beam < 4; beam++) $display("figure partition_%0d_mbist_fail %b", beam, partition_fail(beam));
    if (test_mbist_fail !== 1'b0)
      $display("result FAIL test_mbist_fail is %b", test_mbist_fail);
    else if (done_edge != DONE_EDGE)
      $display("result FAIL test_mbist_done at edge %0d, specified at %0d", done_edge, DONE_EDGE);
    else
      $display("result PASS");
    $finish;
  end

  function automatic logic partition_fail(int beam);
    case (beam)
      0: return dut.u_beam0.mbist_fail;
      1: return dut.u_beam1.mbist_fail;
      2: return dut.u_beam2.mbist_fail;
      default: return dut.u_beam3.mbist_fail;
    endcase
  endfunction

endmodule
