  // CHECKED SIGNALS
  int signals;
  int bits;
  int samples;
  int unknown_samples;
  string first_unknown;
  bit counting;

  task automatic check(string name, int width, logic parity);
    if (counting) begin
      signals++;
      bits += width;
    end
    if (parity === 1'bx) begin
      unknown_samples++;
      if (first_unknown == "") first_unknown = $sformatf("%s at %0t ps", name, $realtime);
    end
  endtask

  // The first sample also counts the signals and bits that check_all covers.
  task automatic first_sample();
    counting = 1'b1;
    check_all();
    counting = 1'b0;
    samples = 1;
  endtask

`define CHECK(signal) check(`"signal`", $bits(signal), ^(signal));

`define CHECK_MACRO(path) \
    `CHECK(path.A_CLK) \
    `CHECK(path.A_MEN) \
    `CHECK(path.A_WEN) \
    `CHECK(path.A_REN) \
    `CHECK(path.A_BIST_CLK) \
    `CHECK(path.A_BIST_EN) \
    `CHECK(path.A_BIST_MEN) \
    `CHECK(path.A_BIST_WEN) \
    `CHECK(path.A_BIST_REN)

`define CHECK_PARTITION(beam) \
    `CHECK(beam.clk) \
    `CHECK(beam.rst_n) \
    `CHECK(beam.rf_write) \
    `CHECK(beam.seq_clock_enable) \
    `CHECK(beam.seq_memory_enable) \
    `CHECK(beam.seq_start) \
    `CHECK(beam.seq_buffer) \
    `CHECK(beam.seq_abort) \
    `CHECK(beam.result_credit) \
    `CHECK(beam.mbist_start) \
    `CHECK(beam.test_mode) \
    `CHECK(beam.test_scan_enable) \
    `CHECK(beam.test_mbist_enable) \
    `CHECK(beam.seq_busy) \
    `CHECK(beam.seq_sweeping) \
    `CHECK(beam.result_valid) \
    `CHECK(beam.result_gate) \
    `CHECK(beam.result_velocity) \
    `CHECK(beam.result_energy) \
    `CHECK(beam.mbist_done) \
    `CHECK(beam.mbist_fail) \
    `CHECK(beam.test_scan_out) \
    `CHECK(beam.clock) \
    `CHECK_MACRO(beam.g_bank[0].u_arbiter.u_bank.u_macro) \
    `CHECK_MACRO(beam.g_bank[1].u_arbiter.u_bank.u_macro) \
    `CHECK_MACRO(beam.g_bank[2].u_arbiter.u_bank.u_macro) \
    `CHECK_MACRO(beam.g_bank[3].u_arbiter.u_bank.u_macro) \
    `CHECK_MACRO(beam.u_peak_tracker.u_memory.u_macro)
