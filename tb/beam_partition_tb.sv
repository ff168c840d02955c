`timescale 1ns/1ps

// PEAK MEMORY CHECK STATE
// Read and written by the peak memory check of the partition's extra bench (in its own file), which is bound to the
// macro module.
package beam_partition_tb_pkg;
  bit peak_writes_barred = 0;
  int peak_write_failures = 0;
endpackage

// In a suite (IN_SUITE = 1), this bench runs only the tests named partition_*. In the others it holds its partition in
// reset with the partition clock stopped at the root gate, and runs clk at the period, since every copy of the partition
// in a run is to see its clock; it then checks nothing and never ends the run.
module beam_partition_tb #(parameter bit IN_SUITE = 1'b0);

  // SIZES
  localparam int PULSES = 8;
  localparam int DEPTHS = 1024;
  localparam int GATES = 64;
  localparam int GATE_DEPTHS = 16;
  localparam int HYPOTHESES = 128;
  localparam int WORD_SPACING = 5;
  localparam int CREDIT_DELAY = 3;            // cycles from a result to its returned credit, as in the merge
  localparam int QUIET_CYCLES = 40;
  localparam int ABORT_AFTER = 3001;          // cycles from a start to its abort, inside the third sweep
  localparam int PHASE_ABORT_AFTER = 1500;    // cycles from a start to the first of the gate-depth aborts, inside the second sweep
  localparam int RESET_AFTER = 5003;          // cycles from a start to a reset, inside the fifth sweep
  localparam int RESET_CYCLES = 20;
  localparam int START_LIMIT = 60000;
  localparam int MBIST_DONE_EDGE = 10249;     // edges from the one that samples mbist_start to mbist_done high
  localparam int MBIST_CLEAR = 4;             // edges from that one by which an earlier test's done and fail are low
  localparam int MBIST_WRITES = 1024;         // edges from that one that the first march element, w0, outlasts
  localparam int MBIST_ENABLE_LEAD = 4;       // cycles from a change of seq_memory_enable to mbist_start
  localparam int MBIST_HOLD = 200;            // cycles after done in which done and fail must hold
  localparam int MBIST_GAP_FROM = 5600;       // edges from the sampling edge at which seq_memory_enable falls and rises
  localparam int MBIST_GAP_TO = 6600;         // again in a test with a gap: inside element 3, at addresses 64 and up

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        rf_write;
  logic [15:0] rf_sample;
  logic        rf_buffer;
  logic [2:0]  rf_pulse;
  logic [9:0]  rf_depth;
  logic        seq_clock_enable;
  logic        seq_memory_enable;
  logic        seq_start;
  logic        seq_buffer;
  logic        seq_abort;
  logic        seq_busy;
  logic        seq_sweeping;
  logic        result_valid;
  logic [5:0]  result_gate;
  logic [6:0]  result_velocity;
  logic [40:0] result_energy;
  logic        result_credit;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;
  logic        test_mode;
  logic        test_scan_enable;
  logic        test_mbist_enable;
  logic [1:0]  test_scan_in;
  logic [1:0]  test_scan_out;

  beam_partition dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rf_write          (rf_write),
    .rf_sample         (rf_sample),
    .rf_buffer         (rf_buffer),
    .rf_pulse          (rf_pulse),
    .rf_depth          (rf_depth),
    .seq_clock_enable  (seq_clock_enable),
    .seq_memory_enable (seq_memory_enable),
    .seq_start         (seq_start),
    .seq_buffer        (seq_buffer),
    .seq_abort         (seq_abort),
    .seq_busy          (seq_busy),
    .seq_sweeping      (seq_sweeping),
    .result_valid      (result_valid),
    .result_gate       (result_gate),
    .result_velocity   (result_velocity),
    .result_energy     (result_energy),
    .result_credit     (result_credit),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .test_mode         (test_mode),
    .test_scan_enable  (test_scan_enable),
    .test_mbist_enable (test_mbist_enable),
    .test_scan_in      (test_scan_in),
    .test_scan_out     (test_scan_out)
  );

  // RUN CONTROL
  string test_name;
  real period_ns;
  int failures = 0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 400000;
  bit finished = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    failures += beam_partition_tb_pkg::peak_write_failures;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("CHECK FAIL %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    if (failures >= 10)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  // LOOP BOUNDS
  // Heavy loops take their bounds from variables, so that Verilator keeps them rolled.
  int pulse_count = PULSES;
  int depth_count = DEPTHS;
  int gate_count = GATES;
  int gate_depth_count = GATE_DEPTHS;
  int hypothesis_count = HYPOTHESES;

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    logic [63:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state = x;
    return x[63:32];
  endfunction

  // ARITHMETIC REFERENCE
  logic signed [15:0] sample [PULSES][DEPTHS];
  logic [6:0] expected_velocity [GATES];
  longint unsigned expected_energy [GATES];

  function automatic int offset(int pulse, int hypothesis);
    return (pulse * (hypothesis - 64) + 8) >>> 4;
  endfunction

  function automatic void compute_reference();
    int sums [DEPTHS];
    longint unsigned energy;
    int total;
    int source;
    for (int h = 0; h < hypothesis_count; h++) begin
      for (int z = 0; z < depth_count; z++) begin
        total = 0;
        for (int p = 0; p < pulse_count; p++) begin
          source = z + offset(p, h);
          if (source >= 0 && source < DEPTHS)
            total += int'(sample[p][source]);
        end
        sums[z] = total;
      end
      for (int g = 0; g < gate_count; g++) begin
        energy = 0;
        for (int z = g * gate_depth_count; z < (g + 1) * gate_depth_count; z++)
          energy += longint'(sums[z]) * longint'(sums[z]);
        if (h == 0 || energy > expected_energy[g]) begin
          expected_energy[g] = energy;
          expected_velocity[g] = 7'(h);
        end
      end
    end
  endfunction

  // Low noise with one strong echo per pulse, and full scale at depth 0 of pulse 4, the first
  // word of bank 2, so that a stray write to that word changes gate 0.
  function automatic void generate_stimulus();
    logic [31:0] value;
    for (int p = 0; p < pulse_count; p++)
      for (int z = 0; z < depth_count; z++) begin
        value = random_word();
        sample[p][z] = 16'($signed(value[10:0]));
      end
    for (int p = 0; p < pulse_count; p++)
      sample[p][300 + 2 * p] = 16'sd20000;
    sample[4][0] = 16'sd32767;
    compute_reference();
  endfunction

  // PEAK MEMORY WRITES
  // beam_partition_tb_pkg::peak_writes_barred is set and cleared a nanosecond after an edge, like every input, so that
  // the check at the macro clock never races with it.

  // DRIVE
  // Inputs change a nanosecond after the edge, because Verilator runs a non-blocking assignment
  // in a task of an initial block as a blocking one, which would race with the edge.
  localparam real DRIVE_DELAY_NS = 1.0;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic quiet(int count);
    repeat (count) next_cycle();
  endtask

  task automatic align(int modulus);
    while (cycle % modulus != 0)
      next_cycle();
  endtask

  task automatic write_ensemble(logic buffer);
    for (int p = 0; p < pulse_count; p++)
      for (int z = 0; z < depth_count; z++) begin
        next_cycle();
        rf_write = 1'b1;
        rf_sample = sample[p][z];
        rf_buffer = buffer;
        rf_pulse = 3'(p);
        rf_depth = 10'(z);
        next_cycle();
        rf_write = 1'b0;
        rf_sample = 16'(random_word());
        rf_pulse = 3'(random_word());
        rf_depth = 10'(random_word());
        quiet(WORD_SPACING - 2);
      end
  endtask

  // The start is sampled at edge 1, and busy and sweeping are high right after edge 2.
  task automatic start(logic buffer);
    next_cycle();
    seq_start = 1'b1;
    seq_buffer = buffer;
    beam_partition_tb_pkg::peak_writes_barred = 1'b0;
    next_cycle();
    seq_start = 1'b0;
    seq_buffer = 1'b0;
    next_cycle();
    if (seq_busy !== 1'b1 || seq_sweeping !== 1'b1)
      fail($sformatf("busy %b and sweeping %b two edges after a start", seq_busy, seq_sweeping));
  endtask

  // An abort in the sweeps drops both busy and sweeping right after edge 2. From edge 3 on, the
  // peak memory must take no write until the next start.
  task automatic abort();
    next_cycle();
    seq_abort = 1'b1;
    next_cycle();
    seq_abort = 1'b0;
    next_cycle();
    if (seq_busy !== 1'b0 || seq_sweeping !== 1'b0)
      fail($sformatf("busy %b and sweeping %b two edges after an abort", seq_busy, seq_sweeping));
    beam_partition_tb_pkg::peak_writes_barred = seq_busy === 1'b0;
  endtask

  // RESULT MONITOR
  bit results_expected = 0;
  int received = 0;
  logic [CREDIT_DELAY-1:0] credit_pipe = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pipe <= '0;
      result_credit <= 1'b0;
    end else begin
      credit_pipe <= {credit_pipe[CREDIT_DELAY-2:0], result_valid === 1'b1};
      result_credit <= credit_pipe[CREDIT_DELAY-1];
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && result_valid !== 1'b0) begin
      if (result_valid !== 1'b1 || !results_expected) begin
        fail($sformatf("result_valid %b with no result due", result_valid));
      end else if (received >= gate_count) begin
        fail("a 65th result");
      end else begin
        if (result_gate !== 6'(received))
          fail($sformatf("result for gate %0d, expected gate %0d", result_gate, received));
        else if (result_velocity !== expected_velocity[received] || result_energy !== 41'(expected_energy[received]))
          fail($sformatf("gate %0d gives velocity %0d energy %0d, expected %0d and %0d", received, result_velocity,
                         result_energy, expected_velocity[received], expected_energy[received]));
        received++;
      end
    end
  end

  // A start is followed by 64 results, and busy falls after the last of them.
  task automatic expect_results();
    int waited = 0;
    received = 0;
    results_expected = 1;
    while (seq_busy === 1'b1 && waited < START_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (seq_busy !== 1'b0)
      fail("busy still high long after the start");
    if (received != gate_count)
      fail($sformatf("%0d results before busy fell, expected %0d", received, gate_count));
    quiet(CREDIT_DELAY + 2);
    results_expected = 0;
  endtask

  task automatic check_quiet(int count, string after);
    repeat (count) begin
      next_cycle();
      if (seq_busy !== 1'b0 || seq_sweeping !== 1'b0 || result_valid !== 1'b0) begin
        fail($sformatf("busy %b, sweeping %b, result_valid %b after %s", seq_busy, seq_sweeping, result_valid, after));
        break;
      end
    end
  endtask

  // RESETS
  // The release lands mid-cycle, away from every edge.
  task automatic reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A reset in the sweeps leaves the partition idle, and seq_start high at the reset's last edge
  // starts nothing. The memory enable rises before the release, so the banks see any stray access
  // after it.
  task automatic reset_with_start_pending();
    @(negedge clk);
    rst_n = 1'b0;
    seq_memory_enable = 1'b0;
    quiet(RESET_CYCLES);
    seq_start = 1'b1;
    seq_buffer = 1'b0;
    seq_memory_enable = 1'b1;
    next_cycle();
    seq_start = 1'b0;
    reset_release();
    check_quiet(QUIET_CYCLES, "a reset with seq_start high at its last edge");
  endtask

  // MEMORY BIST
  // mbist_start is high for one cycle and the next edge samples it (edge 0); mbist_done rises at edge MBIST_DONE_EDGE,
  // the 10,250th after the edge that launches the start, with mbist_fail, and both hold. An earlier test's done and
  // fail are low by edge MBIST_CLEAR. Done stays low up to the edge before MBIST_DONE_EDGE, and fail up to edge
  // MBIST_WRITES, since the first march element only writes; later, fail may rise at the first mismatch. Every read of
  // the test is compared, so with seq_memory_enable low the test must fail, and with it high it must pass.
  // With a gap, seq_memory_enable is low from edge MBIST_GAP_FROM to edge MBIST_GAP_TO. The march is then in its
  // element 3, down (r0, w1), at about word 786 down to 286 (elements of 1,024, 2,048, 2,048 and 2,048 cycles after
  // about 5 of entry), so the banks miss the writes of 1 there and element 4 reads 0 where it expects 1, while the peak
  // memory, which takes part at words 0 to 63 only, sees a whole march: only the banks' comparison can fail the test.
  task automatic memory_test(logic memory_enable, bit gap, string what);
    logic expect_fail;
    bit reported;
    expect_fail = !memory_enable || gap;
    seq_memory_enable = memory_enable;
    quiet(MBIST_ENABLE_LEAD);
    mbist_start = 1'b1;
    next_cycle();
    mbist_start = 1'b0;
    reported = 0;
    for (int k = 1; k < MBIST_DONE_EDGE; k++) begin
      next_cycle();
      if (gap && k == MBIST_GAP_FROM)
        seq_memory_enable = 1'b0;
      if (gap && k == MBIST_GAP_TO)
        seq_memory_enable = 1'b1;
      if (k >= MBIST_CLEAR && !reported && (mbist_done !== 1'b0 || (k <= MBIST_WRITES && mbist_fail !== 1'b0))) begin
        fail({$sformatf("mbist_done %b and mbist_fail %b at edge %0d after the edge that samples mbist_start, %s, ",
                        mbist_done, mbist_fail, k, what),
              $sformatf("expected done low from edge %0d to edge %0d and fail low from edge %0d to edge %0d",
                        MBIST_CLEAR, MBIST_DONE_EDGE - 1, MBIST_CLEAR, MBIST_WRITES)});
        reported = 1;
      end
    end
    next_cycle();
    if (mbist_done !== 1'b1 || mbist_fail !== expect_fail)
      fail({$sformatf("mbist_done %b and mbist_fail %b at edge %0d after the edge that samples mbist_start, %s, ",
                      mbist_done, mbist_fail, MBIST_DONE_EDGE, what),
            $sformatf("expected done 1 and fail %b", expect_fail)});
    for (int k = 0; k < MBIST_HOLD; k++) begin
      next_cycle();
      if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
        fail($sformatf("mbist_done %b and mbist_fail %b %0d cycles after done, %s, expected done 1 and fail %b held",
                       mbist_done, mbist_fail, k + 1, what, expect_fail));
        break;
      end
    end
  endtask

  // RUNS
  task automatic run_resets();
    generate_stimulus();
    quiet(RESET_CYCLES);
    reset_release();
    next_cycle();
    seq_memory_enable = 1'b1;
    quiet(2);
    write_ensemble(1'b0);
    quiet(4);

    // Every start sits on the same cycle modulo 16, because the fill time follows the phase of the
    // banks' four-slot schedule. The abort offsets 0 to 15 then meet 16 consecutive depths.
    note("aborts at each of the 16 depths of a gate, each followed by a start");
    for (int phase = 0; phase < GATE_DEPTHS; phase++) begin
      align(GATE_DEPTHS);
      start(1'b0);
      quiet(PHASE_ABORT_AFTER + phase);
      abort();
      check_quiet(QUIET_CYCLES, $sformatf("an abort %0d cycles after a start", PHASE_ABORT_AFTER + phase));
    end

    note("abort in the sweeps, then a start at once");
    start(1'b0);
    quiet(ABORT_AFTER);
    abort();
    check_quiet(QUIET_CYCLES, "an abort");
    start(1'b0);
    expect_results();

    note("reset in the sweeps with a start pending, then the same buffer again");
    start(1'b0);
    quiet(RESET_AFTER);
    reset_with_start_pending();
    start(1'b0);
    expect_results();

    note("memory BIST with seq_memory_enable low, then high, then high with a gap at bank words only");
    test_mbist_enable = 1'b1;
    memory_test(1'b0, 1'b0, "seq_memory_enable low");
    memory_test(1'b1, 1'b0, "seq_memory_enable high, after a failed test");
    memory_test(1'b1, 1'b1, "seq_memory_enable high with a gap at bank words 64 and up");
  endtask

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "partition_resets";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    rst_n = 1'b0;
    rf_write = 1'b0;
    rf_sample = 16'd0;
    rf_buffer = 1'b0;
    rf_pulse = 3'd0;
    rf_depth = 10'd0;
    seq_clock_enable = 1'b1;
    seq_memory_enable = 1'b0;
    seq_start = 1'b0;
    seq_buffer = 1'b0;
    seq_abort = 1'b0;
    mbist_start = 1'b0;
    test_mode = 1'b0;
    test_scan_enable = 1'b0;
    test_mbist_enable = 1'b0;
    test_scan_in = 2'b00;
    if (IN_SUITE && test_name.substr(0, 9) != "partition_") begin
      seq_clock_enable = 1'b0;
      clk = 1'b0;
      forever #(period_ns / 2.0) clk = ~clk;
    end
    if (offset(7, 0) != -28 || offset(7, 127) != 28 || offset(1, 55) != -1 || offset(1, 56) != 0)
      fail("bench offsets differ from the specification");

    fork
      begin
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(real'(watchdog_cycles) * period_ns);
        fail("watchdog: the run did not end");
        finish_run();
      end
    join_none

    case (test_name)
      "partition_resets": run_resets();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
