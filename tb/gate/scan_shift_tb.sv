`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 11;
  localparam int BEAMS = 4;
  localparam real HALF_PERIOD_NS = 25.0;  // shift period of 50 ns on both clocks

  // DUT
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic test_scan_enable = 1'b0;
  logic test_mbist_enable = 1'b0;
  logic test_mbist_start = 1'b0;
  logic [CHAINS-1:0] test_scan_in = '0;

  `include "tb/gate/escolar_fe_instance.svh"

  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) ring_clk = ~ring_clk;

  // PARTITION CLOCK ENABLES
  wire [BEAMS-1:0] clock_enable = {dut.u_beam3.seq_clock_enable, dut.u_beam2.seq_clock_enable,
                                   dut.u_beam1.seq_clock_enable, dut.u_beam0.seq_clock_enable};

  // PATTERN
  int seed;
  int one_in;
  logic [31:0] pattern_state;

  // The pattern comes from its own xorshift generator, so that every simulator and every initial state sees the same
  // bits for one seed.
  function automatic logic pattern_bit();
    pattern_state ^= pattern_state << 13;
    pattern_state ^= pattern_state >> 17;
    pattern_state ^= pattern_state << 5;
    return (pattern_state % one_in) == 0;
  endfunction

  // SEQUENCE
  int cycles;
  int trace;
  string trace_path;
  int enable_low_cycles [BEAMS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan: +cycles=N is missing");
    if (!$value$plusargs("trace=%s", trace_path)) $fatal(1, "scan: +trace=PATH is missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("one_in=%d", one_in)) one_in = 2;
    trace = $fopen(trace_path, "w");
    if (trace == 0) $fatal(1, "scan: can not write %s", trace_path);
    pattern_state = 32'(seed) | 32'd1;

    // Both resets for 20 shift periods, then functional cycles until the idle beams drop their enables
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $fdisplay(trace, "enables %b", clock_enable);
    if (clock_enable !== '0) $display("scan: seq_clock_enable %b at the start of shift", clock_enable);

    // Shift
    test_scan_enable = 1'b1;
    for (int beam = 0; beam < BEAMS; beam++) enable_low_cycles[beam] = 0;
    // Each line holds the bits driven for the next rising edge and the outputs of the last one, so a chain of N flops
    // returns a bit N lines later.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) test_scan_in[chain] = pattern_bit();
      $fdisplay(trace, "%b %b", test_scan_in, test_scan_out);
      for (int beam = 0; beam < BEAMS; beam++)
        if (clock_enable[beam] === 1'b0) enable_low_cycles[beam]++;
      @(negedge clk);
    end
    for (int beam = 0; beam < BEAMS; beam++)
      $fdisplay(trace, "enable_low_cycles %0d %0d", beam, enable_low_cycles[beam]);
    $fdisplay(trace, "end");
    $fclose(trace);
    $finish;
  end

endmodule
