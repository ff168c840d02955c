`timescale 1ns/1ps

// In a suite (IN_SUITE = 1), this bench leaves the tests named partition_* to the partition's own bench and stays idle
// in them, with no clock.
module escolar_fe_tb #(parameter bit IN_SUITE = 1'b0);

  // SIZES
  localparam int BEAMS = 4;
  localparam int PULSES = 8;
  localparam int DEPTHS = 1024;
  localparam int GATES = 64;
  localparam int GATE_DEPTHS = 16;
  localparam int HYPOTHESES = 128;
  localparam int WORD_SPACING = 5;
  localparam int PULSE_INTERVAL = 12500;
  localparam int WINDOW_CYCLES = 2 * PULSE_INTERVAL;
  localparam logic [6:0] BELOW_THRESHOLD_VELOCITY = 7'd64;

  // Pulses of the fast stimulus follow each other after this many idle cycles, so an ensemble
  // takes about 48,200 cycles to acquire, more than the sweeps of one ensemble at 3 to 5 lanes.
  // Runs that don't depend on this send the pulses of an ensemble back to back.
  localparam int FAST_PULSE_GAP = 900;
  int pulse_gap = FAST_PULSE_GAP;

  // REGISTER MAP
  localparam logic [4:0] NODE = 5'h05;
  localparam logic [7:0] ID_VALUE = 8'hE5;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_BEAM_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD_0 = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD_1 = 8'h03;
  localparam logic [7:0] ADDRESS_THRESHOLD_2 = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_ACTIVE_MASK = 8'h09;
  localparam logic [7:0] ADDRESS_ENSEMBLE_COUNT_0 = 8'h10;
  localparam logic [7:0] ADDRESS_ENSEMBLE_COUNT_1 = 8'h11;
  localparam logic [7:0] ADDRESS_PULSE_ERROR_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_NINTH_PULSE_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_RESTART_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_OVERRUN_COUNT = 8'h15;
  localparam logic [7:0] ADDRESS_DROP_COUNT_0 = 8'h16;
  localparam logic [7:0] ADDRESS_REJECT_COUNT = 8'h1A;

  // RING AND RESET TIMING
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_MINIMUM_NS = 640.0;
  localparam int RING_LATENCY = 3;
  localparam int RING_RELEASE_IDLE = 5;       // ring_out stays 0x00 up to edge 5 after ring_rst_n rises
  localparam int STATUS_AGE = 16;             // ring cycles from a core value to a read that must show it
  localparam int QUEUE_SPACING = 16;          // ring cycles after which a queued write always finds room
  localparam int RESET_ACCESS_WINDOW = 32;    // ring cycles after a reset in which an access may be refused
  localparam int RESET_FALL_WINDOW = 3;       // ring cycles after rst_n falls in which an access may be taken
  localparam int MBIST_EDGES = 10260;         // done rises right after this edge, edge 1 samples the start
  localparam int MBIST_CLEAR = 4;             // clk cycles from that edge to done and fail low

  // PORTS
  logic clk;
  logic rst_n;
  logic [63:0] rf_data;
  logic rf_valid;
  logic rf_pulse_start;
  logic rf_ensemble_start;
  logic [31:0] result_data;
  logic result_valid;
  logic result_ready;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic test_mode;
  logic test_scan_enable;
  logic [10:0] test_scan_in;
  logic [10:0] test_scan_out;
  logic test_mbist_enable;
  logic test_mbist_start;
  logic test_mbist_done;
  logic test_mbist_fail;

  escolar_fe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rf_data           (rf_data),
    .rf_valid          (rf_valid),
    .rf_pulse_start    (rf_pulse_start),
    .rf_ensemble_start (rf_ensemble_start),
    .result_data       (result_data),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .test_mode         (test_mode),
    .test_scan_enable  (test_scan_enable),
    .test_scan_in      (test_scan_in),
    .test_scan_out     (test_scan_out),
    .test_mbist_enable (test_mbist_enable),
    .test_mbist_start  (test_mbist_start),
    .test_mbist_done   (test_mbist_done),
    .test_mbist_fail   (test_mbist_fail)
  );

  // RUN CONTROL
  event suite_wake;                           // never triggered: a bench that is idle in a suite's run waits on it
  string test_name;
  int seed;
  real period_ns;
  real ring_phase_ns;
  int failures = 0;
  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  longint unsigned watchdog_cycles = 200000;
  bit checks_enabled = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  bit finished = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("CHECK FAIL %s at %0.3f ns, cycle %0d, ring cycle %0d: %s", test_name, $realtime, cycle, ring_cycle,
             message);
    if (failures >= 10)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  // LOOP BOUNDS
  // Heavy loops take their bounds from variables, so that Verilator keeps them rolled.
  int beam_count = BEAMS;
  int pulse_count = PULSES;
  int depth_count = DEPTHS;
  int gate_count = GATES;
  int gate_depth_count = GATE_DEPTHS;
  int hypothesis_count = HYPOTHESES;
  int energy_bit_count = 64;
  int fraction_bit_count = 11;
  int case_word_limit = 16384;
  int case_result_limit = 1024;
  int address_limit = 8'h1A;

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    logic [63:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value;
    value = random_word();
    return int'(value[30:0] % limit);
  endfunction

  function automatic logic [7:0] random_byte();
    logic [31:0] value;
    value = random_word();
    return value[7:0];
  endfunction

  // ARITHMETIC REFERENCE
  localparam int OFFSET_LIMIT = 28;           // largest |d(p,h)|
  int offset_table [PULSES][HYPOTHESES];
  bit offsets_repeat [HYPOTHESES];            // offsets equal to those of h - 1

  function automatic int offset(int pulse, int hypothesis);
    return (pulse * (hypothesis - 64) + 8) >>> 4;
  endfunction

  function automatic logic [16:0] log_power(longint unsigned energy);
    int leading;
    longint unsigned mantissa;
    longint unsigned square;
    logic [10:0] fraction;
    if (energy == 0)
      return 17'd0;
    leading = 0;
    for (int bit_index = 0; bit_index < energy_bit_count; bit_index++)
      if (energy[bit_index])
        leading = bit_index;
    if (leading <= 15)
      mantissa = energy << (15 - leading);
    else
      mantissa = energy >> (leading - 15);
    fraction = 0;
    for (int step = 0; step < fraction_bit_count; step++) begin
      square = mantissa * mantissa;
      if (square >= 64'h8000_0000) begin
        fraction = {fraction[9:0], 1'b1};
        mantissa = square >> 16;
      end else begin
        fraction = {fraction[9:0], 1'b0};
        mantissa = square >> 15;
      end
    end
    return 17'(leading * 2048) | 17'(fraction);
  endfunction

  function automatic logic [31:0] result_word(int beam, int gate, logic [6:0] velocity, logic [16:0] power,
                                              logic [16:0] threshold);
    if (power < threshold)
      return {2'(beam), 6'(gate), BELOW_THRESHOLD_VELOCITY, 17'd0};
    return {2'(beam), 6'(gate), velocity, power};
  endfunction

  // Log power and offsets worked by hand.
  function automatic void check_reference();
    logic [16:0] values [7];
    logic [16:0] expected [7];
    int distinct;
    values[0] = log_power(0);
    values[1] = log_power(1);
    values[2] = log_power(2);
    values[3] = log_power(3);
    values[4] = log_power(64'hFF_FFFF_FFFF);
    values[5] = log_power(64'h100_0000_0000);
    values[6] = log_power(64'h1_0000);
    expected = '{17'h00000, 17'h00000, 17'h00800, 17'h00CAD, 17'h13FFF, 17'h14000, 17'h08000};
    for (int i = 0; i < 7; i++)
      if (values[i] !== expected[i])
        fail($sformatf("bench log power case %0d gives %05h, expected %05h", i, values[i], expected[i]));
    if (offset(7, 0) != -28 || offset(7, 127) != 28 || offset(1, 55) != -1 || offset(1, 56) != 0)
      fail("bench offsets differ from the specification");
    distinct = 0;
    for (int h = 0; h < HYPOTHESES; h++)
      distinct += int'(!offsets_repeat[h]);
    if (distinct != 105)
      fail($sformatf("bench finds %0d distinct offset sets, expected 105", distinct));
  endfunction

  // ENSEMBLE RECORDS
  localparam int RECORDS = 8;
  logic signed [15:0] record_sample [RECORDS][BEAMS][PULSES][DEPTHS];
  logic [6:0] record_velocity [RECORDS][BEAMS][GATES];
  logic [16:0] record_power [RECORDS][BEAMS][GATES];
  longint unsigned record_energy [RECORDS][BEAMS][GATES];
  logic [3:0] record_mask [RECORDS];
  int record_number [RECORDS];
  longint unsigned record_last_word_cycle [RECORDS];
  longint unsigned record_first_result_cycle [RECORDS];
  longint unsigned record_last_result_cycle [RECORDS];
  int record_received [RECORDS][BEAMS];
  int record_expected [RECORDS][BEAMS];

  function automatic void compute_reference(int slot, int beam);
    int padded [PULSES][DEPTHS + 2 * OFFSET_LIMIT];
    int base [PULSES];
    int sums [DEPTHS];
    longint unsigned best_energy [GATES];
    int best_hypothesis [GATES];
    longint unsigned energy;
    for (int g = 0; g < gate_count; g++) begin
      best_energy[g] = 0;
      best_hypothesis[g] = 0;
    end

    // samples outside 0 to 1023 read as zero
    for (int p = 0; p < pulse_count; p++) begin
      for (int i = 0; i < OFFSET_LIMIT; i++) begin
        padded[p][i] = 0;
        padded[p][DEPTHS + OFFSET_LIMIT + i] = 0;
      end
      for (int z = 0; z < depth_count; z++)
        padded[p][z + OFFSET_LIMIT] = int'(record_sample[slot][beam][p][z]);
    end

    // A hypothesis with the offsets of the one below it repeats its energies, so it never wins.
    for (int h = 0; h < hypothesis_count; h++) begin
      if (offsets_repeat[h])
        continue;
      for (int p = 0; p < pulse_count; p++)
        base[p] = OFFSET_LIMIT + offset_table[p][h];
      for (int z = 0; z < depth_count; z++)
        sums[z] = padded[0][z + base[0]] + padded[1][z + base[1]] + padded[2][z + base[2]] + padded[3][z + base[3]] +
                  padded[4][z + base[4]] + padded[5][z + base[5]] + padded[6][z + base[6]] + padded[7][z + base[7]];
      for (int g = 0; g < gate_count; g++) begin
        energy = 0;
        for (int z = g * gate_depth_count; z < (g + 1) * gate_depth_count; z++)
          energy += longint'(sums[z]) * longint'(sums[z]);
        if (h == 0 || energy > best_energy[g]) begin
          best_energy[g] = energy;
          best_hypothesis[g] = h;
        end
      end
    end
    for (int g = 0; g < gate_count; g++) begin
      record_velocity[slot][beam][g] = 7'(best_hypothesis[g]);
      record_energy[slot][beam][g] = best_energy[g];
      record_power[slot][beam][g] = log_power(best_energy[g]);
    end
  endfunction

  // EXPECTED RESULTS
  typedef struct packed {
    logic [2:0] slot;
    logic [5:0] gate;
    logic [6:0] velocity;
    logic [16:0] power;
  } expected_t;

  expected_t expected_queue [BEAMS][$];
  logic [16:0] threshold_old = 0;
  logic [16:0] threshold_new = 0;
  bit threshold_switched = 0;
  int threshold_old_only = 0;
  int threshold_new_only = 0;
  int results_received = 0;
  longint unsigned last_result_cycle = 0;

  function automatic void expect_results(int slot, logic [3:0] beams);
    expected_t entry;
    for (int b = 0; b < beam_count; b++)
      if (beams[b]) begin
        record_expected[slot][b] = GATES;
        for (int g = 0; g < gate_count; g++) begin
          entry.slot = 3'(slot);
          entry.gate = 6'(g);
          entry.velocity = record_velocity[slot][b][g];
          entry.power = record_power[slot][b][g];
          expected_queue[b].push_back(entry);
        end
      end
  endfunction

  function automatic int expected_pending();
    int total;
    total = 0;
    for (int b = 0; b < beam_count; b++)
      total += expected_queue[b].size();
    return total;
  endfunction

  // A core reset loses every result in flight.
  function automatic void lose_expected();
    for (int b = 0; b < beam_count; b++)
      expected_queue[b].delete();
    /* verilator unroll_disable */
    for (int slot = 0; slot < RECORDS; slot++)
      for (int b = 0; b < beam_count; b++)
        record_expected[slot][b] = record_received[slot][b];
  endfunction

  function automatic void check_result(logic [31:0] word);
    int beam;
    expected_t entry;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int slot;
    beam = int'(word[31:30]);
    if (expected_queue[beam].size() == 0) begin
      fail($sformatf("result %08h of beam %0d with no result of that beam expected", word, beam));
      return;
    end
    entry = expected_queue[beam].pop_front();
    slot = int'(entry.slot);
    old_word = result_word(beam, int'(entry.gate), entry.velocity, entry.power, threshold_old);
    new_word = result_word(beam, int'(entry.gate), entry.velocity, entry.power, threshold_new);
    if (word !== old_word && word !== new_word)
      fail($sformatf("result %08h, expected %08h (ensemble %0d beam %0d gate %0d, E %0d)", word, new_word,
                     record_number[slot], beam, entry.gate, record_energy[slot][beam][entry.gate]));
    else if (old_word != new_word) begin
      if (word == new_word) begin
        threshold_switched = 1;
        threshold_new_only++;
      end else if (threshold_switched)
        fail($sformatf("result %08h obeys the old threshold after one obeyed the new", word));
      else
        threshold_old_only++;
    end
    results_received++;
    if (record_received[slot][0] + record_received[slot][1] + record_received[slot][2] +
        record_received[slot][3] == 0)
      record_first_result_cycle[slot] = cycle;
    record_received[slot][beam]++;
    record_last_result_cycle[slot] = cycle;
    last_result_cycle = cycle;
    if (sequencer_model && beam_slot[beam] == slot && record_received[slot][beam] == record_expected[slot][beam])
      sequencer_idle(beam);
  endfunction

  // OUTPUT CHECKS
  bit mbist_done_allowed = 0;
  bit held_valid = 0;
  logic [31:0] held_data;
  real core_reset_time = 0.0;
  longint unsigned first_valid_cycle = 0;

  always @(negedge rst_n) core_reset_time = $realtime;

  always @(posedge clk) begin
    if (checks_enabled) begin
      if (rst_n !== 1'b1) begin
        if ($realtime - core_reset_time > 1.0) begin
          if (result_valid !== 1'b0)
            fail("result_valid not low during core reset");
          if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)
            fail("test_mbist_done or test_mbist_fail not low during core reset");
        end
        held_valid = 0;
      end else begin
        if ($isunknown(result_valid) || (result_valid === 1'b1 && $isunknown(result_data)))
          fail("result output unknown");
        if (held_valid && (result_valid !== 1'b1 || result_data !== held_data))
          fail($sformatf("result %08h withdrawn or changed to %08h (valid %b) while result_ready was low",
                         held_data, result_data, result_valid));
        if (result_valid === 1'b1 && first_valid_cycle == 0)
          first_valid_cycle = cycle;
        if (result_valid === 1'b1 && result_ready === 1'b1)
          check_result(result_data);
        else if (result_valid === 1'b1 && expected_pending() == 0)
          fail($sformatf("result %08h offered with no result expected", result_data));
        held_valid = result_valid === 1'b1 && result_ready !== 1'b1;
        held_data = result_data;
      end
      if (test_mbist_fail !== 1'b0)
        fail("test_mbist_fail raised");
      if (!mbist_done_allowed && test_mbist_done !== 1'b0)
        fail("test_mbist_done high with no memory BIST finished");
    end
  end

  // RESULT READY
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;

  always @(posedge clk) begin
    if (ready_mode == READY_HIGH)
      result_ready <= 1'b1;
    else if (ready_mode == READY_LOW)
      result_ready <= 1'b0;
    else
      result_ready <= random_below(100) < ready_percent;
  end

  // ACQUISITION MODEL
  bit model_accepting = 0;
  bit acquisition_collecting = 0;
  int acquisition_pulse = 0;
  int acquisition_depth = 0;
  int acquisition_slot = 0;
  int ensembles_started = 0;
  bit last_valid_seen = 0;
  longint unsigned last_valid_cycle = 0;
  int last_completed_slot = -1;
  int counter_ensemble = 0;
  int counter_pulse_error = 0;
  int counter_ninth_pulse = 0;
  int counter_restart = 0;
  int counter_overrun = 0;
  int counter_drop [BEAMS] = '{0, 0, 0, 0};
  int counter_reject = 0;
  int ensemble_count_latched = 0;
  logic [3:0] beam_enable_model = 4'hF;
  logic [3:0] active_mask_model = 4'h0;
  logic [16:0] threshold_model = 0;
  logic [7:0] threshold_staged_0 = 0;
  logic [7:0] threshold_staged_1 = 0;
  logic [7:0] value_before_reset [32];

  function automatic int saturate(int value);
    return value >= 255 ? 255 : value + 1;
  endfunction

  function automatic void model_reset_core();
    /* verilator unroll_disable */
    for (int address = 0; address < 32; address++)
      value_before_reset[address] = register_value(8'(address));
    acquisition_collecting = 0;
    last_valid_seen = 0;
    counter_ensemble = 0;
    counter_pulse_error = 0;
    counter_ninth_pulse = 0;
    counter_restart = 0;
    counter_overrun = 0;
    for (int b = 0; b < beam_count; b++)
      counter_drop[b] = 0;
    beam_enable_model = 4'hF;
    active_mask_model = 4'h0;
    threshold_model = 0;
    threshold_old = 0;
    threshold_new = 0;
    threshold_switched = 0;
    acquisition_buffer = 0;
    for (int b = 0; b < beam_count; b++) begin
      beam_slot[b] = -1;
      beam_pending[b] = -1;
    end
  endfunction

  function automatic void model_reset_ring();
    counter_reject = 0;
    ensemble_count_latched = 0;
    threshold_staged_0 = 0;
    threshold_staged_1 = 0;
  endfunction

  function automatic void model_start();
    acquisition_slot = ensembles_started % RECORDS;
    record_number[acquisition_slot] = ensembles_started;
    ensembles_started++;
    record_mask[acquisition_slot] = beam_enable_model;
    for (int b = 0; b < beam_count; b++) begin
      record_received[acquisition_slot][b] = 0;
      record_expected[acquisition_slot][b] = 0;
    end
    record_buffer[acquisition_slot] = acquisition_buffer;
    active_mask_model = beam_enable_model;
    acquisition_collecting = 1;
    acquisition_pulse = 0;
    acquisition_depth = 0;
    if (sequencer_model)
      sequencer_first_word(beam_enable_model);
  endfunction

  function automatic void model_complete(longint unsigned sample_cycle);
    int slot;
    slot = acquisition_slot;
    counter_ensemble = (counter_ensemble + 1) % 65536;
    record_last_word_cycle[slot] = sample_cycle;
    for (int b = 0; b < beam_count; b++)
      compute_reference(slot, b);
    if (sequencer_model)
      sequencer_complete(slot);
    else
      expect_results(slot, record_mask[slot]);
    last_completed_slot = slot;
    acquisition_collecting = 0;
    acquisition_buffer = 1 - acquisition_buffer;
  endfunction

  function automatic void model_write(logic [63:0] data, longint unsigned sample_cycle);
    for (int b = 0; b < beam_count; b++)
      record_sample[acquisition_slot][b][acquisition_pulse][acquisition_depth] = data[16 * b +: 16];
    acquisition_depth++;
    if (acquisition_depth == DEPTHS && acquisition_pulse == PULSES - 1)
      model_complete(sample_cycle);
  endfunction

  function automatic void model_word(bit ensemble_start, bit pulse_start, logic [63:0] data,
                                     longint unsigned sample_cycle);
    bit write;
    write = 0;
    if (!model_accepting)
      return;
    if (last_valid_seen && sample_cycle - last_valid_cycle < WORD_SPACING) begin
      last_valid_cycle = sample_cycle;
      counter_overrun = saturate(counter_overrun);
      acquisition_collecting = 0;
      return;
    end
    last_valid_seen = 1;
    last_valid_cycle = sample_cycle;
    if (ensemble_start && !pulse_start) begin
      counter_pulse_error = saturate(counter_pulse_error);
      acquisition_collecting = 0;
    end else if (!acquisition_collecting) begin
      if (ensemble_start) begin
        model_start();
        write = 1;
      end else if (pulse_start)
        counter_ninth_pulse = saturate(counter_ninth_pulse);
    end else if (ensemble_start) begin
      counter_restart = saturate(counter_restart);
      model_start();
      write = 1;
    end else if (pulse_start) begin
      if (acquisition_depth == DEPTHS) begin
        acquisition_pulse++;
        acquisition_depth = 0;
        write = 1;
      end else begin
        counter_pulse_error = saturate(counter_pulse_error);
        acquisition_collecting = 0;
      end
    end else if (acquisition_depth == DEPTHS) begin
      counter_pulse_error = saturate(counter_pulse_error);
      acquisition_collecting = 0;
    end else
      write = 1;
    if (write)
      model_write(data, sample_cycle);
  endfunction

  // SEQUENCER MODEL
  // With sequencer_model set, a beam's results are expected when the sequencer starts it, and an
  // abort takes them back. The model sees a beam's readout end at its last result word, which comes
  // a few cycles after seq_busy falls, and the end of its sweeps at the start cycle plus the sweep
  // time that the run measured. An ensemble start near that end can go either way, so it fails.
  localparam int SWEEP_MARGIN = 1000;
  bit sequencer_model = 0;
  int acquisition_buffer = 0;
  int record_buffer [RECORDS];
  int beam_slot [BEAMS] = '{-1, -1, -1, -1};      // ensemble being processed
  int beam_pending [BEAMS] = '{-1, -1, -1, -1};   // ensemble of the pending start
  longint unsigned beam_start_cycle [BEAMS];
  longint unsigned sweep_cycles = 0;

  function automatic void sequencer_start(int beam, int slot);
    beam_slot[beam] = slot;
    beam_start_cycle[beam] = cycle;
    expect_results(slot, 4'(1 << beam));
  endfunction

  function automatic void sequencer_idle(int beam);
    beam_slot[beam] = -1;
    if (beam_pending[beam] >= 0) begin
      sequencer_start(beam, beam_pending[beam]);
      beam_pending[beam] = -1;
    end
  endfunction

  function automatic bit sequencer_sweeping(int beam);
    longint unsigned sweep_end;
    if (sweep_cycles == 0) begin
      fail($sformatf("beam %0d may be sweeping the buffer of a new ensemble before the sweep time is known", beam));
      return 0;
    end
    sweep_end = beam_start_cycle[beam] + sweep_cycles;
    if (cycle + SWEEP_MARGIN > sweep_end && cycle < sweep_end + SWEEP_MARGIN)
      fail($sformatf("an ensemble starts %0d cycles from the end of the sweeps of beam %0d, too close to predict",
                     longint'(cycle) - longint'(sweep_end), beam));
    return cycle < sweep_end;
  endfunction

  // Abort and drop reach only the beams of the new ensemble's mask.
  function automatic void sequencer_first_word(logic [3:0] mask);
    int slot;
    for (int b = 0; b < beam_count; b++)
      if (mask[b]) begin
        if (beam_pending[b] >= 0 && record_buffer[beam_pending[b]] == acquisition_buffer) begin
          note($sformatf("beam %0d drops its pending start of ensemble %0d", b, record_number[beam_pending[b]]));
          beam_pending[b] = -1;
          counter_drop[b] = saturate(counter_drop[b]);
        end
        slot = beam_slot[b];
        if (slot >= 0 && record_buffer[slot] == acquisition_buffer && sequencer_sweeping(b)) begin
          note($sformatf("beam %0d aborts ensemble %0d", b, record_number[slot]));
          while (expected_queue[b].size() != 0 && int'(expected_queue[b][expected_queue[b].size() - 1].slot) == slot)
            void'(expected_queue[b].pop_back());
          record_expected[slot][b] = 0;
          counter_drop[b] = saturate(counter_drop[b]);
          sequencer_idle(b);
        end
      end
  endfunction

  function automatic void sequencer_complete(int slot);
    for (int b = 0; b < beam_count; b++)
      if (record_mask[slot][b]) begin
        if (beam_slot[b] < 0)
          sequencer_start(b, slot);
        else begin
          if (beam_pending[b] >= 0) begin
            note($sformatf("beam %0d replaces its pending start of ensemble %0d", b, record_number[beam_pending[b]]));
            counter_drop[b] = saturate(counter_drop[b]);
          end
          beam_pending[b] = slot;
        end
      end
  endfunction

  longint unsigned pulse_start_cycle = 0;
  real pulse_start_ns = 0.0;

  always @(posedge clk)
    if (rf_valid === 1'b1) begin
      model_word(rf_ensemble_start, rf_pulse_start, rf_data, cycle);
      if (rf_pulse_start === 1'b1) begin
        pulse_start_cycle = cycle;
        pulse_start_ns = $realtime;
      end
    end

  // STIMULUS
  logic signed [15:0] stimulus [BEAMS][PULSES][DEPTHS];

  function automatic logic [63:0] stimulus_word(int pulse, int depth);
    return {stimulus[3][pulse][depth], stimulus[2][pulse][depth], stimulus[1][pulse][depth],
            stimulus[0][pulse][depth]};
  endfunction

  // Scatterers move by d(p,h) of a velocity of their own in every gate, with a strength in
  // steps of 1/256, over white noise.
  function automatic void generate_stimulus(int noise, bit power_spread);
    int scatterer [DEPTHS + 56];
    int velocity [GATES];
    int strength [GATES];
    int value;
    int levels_flow [6];
    int levels_spread [5];
    levels_flow = '{0, 13, 64, 256, 512, 768};
    levels_spread = '{0, 1, 16, 256, 1024};
    for (int b = 0; b < beam_count; b++) begin
      for (int i = 0; i < depth_count + 56; i++)
        scatterer[i] = random_below(16001) - 8000;
      for (int g = 0; g < gate_count; g++) begin
        velocity[g] = random_below(HYPOTHESES);
        strength[g] = power_spread ? levels_spread[random_below(5)] : levels_flow[random_below(6)];
      end
      for (int p = 0; p < pulse_count; p++)
        for (int z = 0; z < depth_count; z++) begin
          value = (scatterer[28 + z - offset_table[p][velocity[z / GATE_DEPTHS]]] * strength[z / GATE_DEPTHS]) >>> 8;
          value += random_below(2 * noise + 1) - noise;
          if (value > 32767)
            value = 32767;
          if (value < -32768)
            value = -32768;
          stimulus[b][p][z] = 16'(value);
        end
    end
  endfunction

  // CASE FILES
  logic [67:0] case_words [0:16383];
  logic [31:0] case_results [0:1023];
  int case_word_count;
  int case_result_count;

  task automatic load_case(string name);
    for (int i = 0; i < case_word_limit; i++)
      case_words[i] = {68{1'b1}};
    for (int i = 0; i < case_result_limit; i++)
      case_results[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, "_rf.hex"}, case_words);
    $readmemh({"tests/cases/", name, "_results.hex"}, case_results);
    case_word_count = 0;
    while (case_word_count < case_word_limit && case_words[case_word_count][67:66] == 2'b00)
      case_word_count++;
    case_result_count = 0;
    while (case_result_count < case_result_limit && case_results[case_result_count] !== 32'hFFFF_FFFF)
      case_result_count++;
    if (case_word_count < PULSES * DEPTHS || case_result_count == 0 || case_result_count % GATES != 0) begin
      fail($sformatf("case %s unreadable: %0d RF words, %0d results", name, case_word_count, case_result_count));
      finish_run();
    end
    note($sformatf("case %s: %0d RF words, %0d results", name, case_word_count, case_result_count));
  endtask

  // The bench's own reference of an ensemble must equal the model's result file.
  function automatic void compare_case_results(int slot);
    logic [31:0] word;
    for (int b = 0; b < beam_count; b++)
      for (int g = 0; g < gate_count; g++) begin
        word = result_word(b, g, record_velocity[slot][b][g], record_power[slot][b][g], 17'd0);
        if (word !== case_results[b * GATES + g])
          fail($sformatf("bench reference %08h differs from the model's %08h at beam %0d gate %0d (E %0d)",
                         word, case_results[b * GATES + g], b, g, record_energy[slot][b][g]));
      end
  endfunction

  // RF DRIVE
  // One process drives the RF port from a queue of commands, so that its code is compiled once.
  localparam int RF_QUIET = 0;
  localparam int RF_WORDS = 1;
  localparam int RF_PULSES = 2;
  localparam int RF_PACED = 3;
  localparam int RF_CASE = 4;
  localparam int RF_FRAMING = 5;

  typedef struct packed {
    logic [2:0] kind;
    logic [31:0] first;                  // count, first pulse or first case word
    logic [31:0] last;
    logic ensemble_start;
    logic pulse_start;
    logic [31:0] spacing;
    logic [63:0] start_cycle;
  } rf_command_t;

  rf_command_t rf_commands [$];
  int rf_issued = 0;
  int rf_served = 0;
  bit rf_stop = 0;

  function automatic void rf_post(int kind, int first, int last = 0, bit ensemble_start = 0, bit pulse_start = 0,
                                  int spacing = WORD_SPACING, longint unsigned start_cycle = 0);
    rf_command_t command;
    command.kind = 3'(kind);
    command.first = first;
    command.last = last;
    command.ensemble_start = ensemble_start;
    command.pulse_start = pulse_start;
    command.spacing = spacing;
    command.start_cycle = start_cycle;
    rf_commands.push_back(command);
    rf_issued++;
  endfunction

  task automatic rf_wait();
    while (rf_served != rf_issued)
      @(rf_served);
  endtask

  task automatic rf_quiet(int count);
    rf_post(RF_QUIET, count);
    rf_wait();
  endtask

  task automatic rf_words(int count, bit ensemble_start, bit pulse_start, int spacing);
    rf_post(RF_WORDS, count, 0, ensemble_start, pulse_start, spacing);
    rf_wait();
  endtask

  task automatic send_pulses(int first, int last);
    rf_post(RF_PULSES, first, last);
    rf_wait();
  endtask

  task automatic send_fast_ensemble();
    send_pulses(0, PULSES);
  endtask

  task automatic send_case(int first, int last);
    rf_post(RF_CASE, first, last);
    rf_wait();
  endtask

  task automatic random_framing(int count);
    rf_post(RF_FRAMING, count);
    rf_wait();
  endtask

  // Inputs change a nanosecond after the edge, because Verilator runs a non-blocking assignment
  // in a task of an initial block as a blocking one, which would race with the edge.
  localparam real DRIVE_DELAY_NS = 1.0;

  task automatic drive_quiet(int count);
    logic [31:0] value;
    repeat (count) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      value = random_word();
      rf_valid = 1'b0;
      rf_pulse_start = value[0];
      rf_ensemble_start = value[1];
      rf_data = {random_word(), random_word()};
    end
  endtask

  // The word is presented after this edge and sampled at the next one.
  task automatic drive_word(bit ensemble_start, bit pulse_start, logic [63:0] data, int spacing);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rf_valid = 1'b1;
    rf_pulse_start = pulse_start;
    rf_ensemble_start = ensemble_start;
    rf_data = data;
    drive_quiet(spacing - 1);
  endtask

  task automatic drive_pulse(int pulse);
    for (int z = 0; z < depth_count && !rf_stop; z++)
      drive_word(pulse == 0 && z == 0, z == 0, stimulus_word(pulse, z), WORD_SPACING);
  endtask

  // Case words follow one every 5 cycles, and a pulse start waits the pulse gap. Random framing
  // mixes flags and spacings, a quarter of the words too early.
  initial begin
    rf_command_t command;
    logic [67:0] case_word;
    int choice;
    int spacing;
    forever begin
      while (rf_served == rf_issued)
        @(rf_issued);
      command = rf_commands[0];
      case (int'(command.kind))
        RF_QUIET:
          drive_quiet(int'(command.first));
        RF_WORDS:
          for (int i = 0; i < int'(command.first); i++)
            drive_word(command.ensemble_start, command.pulse_start, {random_word(), random_word()},
                       int'(command.spacing));
        RF_PULSES:
          for (int p = int'(command.first); p < int'(command.last) && !rf_stop; p++) begin
            drive_pulse(p);
            drive_quiet(pulse_gap);
          end
        RF_PACED:
          for (int p = 0; p < pulse_count && !rf_stop; p++) begin
            while (cycle + 1 < command.start_cycle + longint'(p) * PULSE_INTERVAL)
              drive_quiet(1);
            drive_pulse(p);
          end
        RF_CASE:
          for (int i = int'(command.first); i < int'(command.last); i++) begin
            case_word = case_words[i];
            if (case_word[64] && i != int'(command.first))
              drive_quiet(pulse_gap);
            drive_word(case_word[65], case_word[64], case_word[63:0], WORD_SPACING);
          end
        default:
          for (int i = 0; i < int'(command.first); i++) begin
            choice = random_below(100);
            spacing = random_below(4) == 0 ? 2 + random_below(3) : 5 + random_below(3);
            drive_word(choice < 4 || (choice >= 8 && choice < 10), choice < 12, {random_word(), random_word()},
                       spacing);
          end
      endcase
      void'(rf_commands.pop_front());
      rf_served++;
    end
  end

  // RING DRIVE
  localparam logic [1:0] TAG_EXACT = 2'd0;
  localparam logic [1:0] TAG_HEADER = 2'd1;
  localparam logic [1:0] TAG_DATA = 2'd2;

  typedef struct packed {
    logic [31:0] sequence_number;
    logic [7:0] value;
    logic [1:0] tag;
    logic frame_start;                   // first byte of a frame, or a byte outside frames
  } ring_byte_t;

  ring_byte_t ring_queue [$];
  int ring_next_sequence = 0;
  int ring_sent_sequence = -1;
  longint unsigned ring_sent_index [64];
  logic [1:0] ring_in_tag = TAG_EXACT;
  bit ring_background = 0;
  bit ring_random_idle = 0;
  bit ring_hold_after_reset = 1;
  longint unsigned ring_quiet_until = 0;

  function automatic void ring_push(logic [7:0] value, logic [1:0] tag, bit frame_start = 1);
    ring_byte_t entry;
    entry.sequence_number = ring_next_sequence;
    entry.value = value;
    entry.tag = tag;
    entry.frame_start = frame_start;
    ring_next_sequence++;
    ring_queue.push_back(entry);
  endfunction

  function automatic void ring_push_other_frame();
    logic [4:0] node;
    logic [31:0] value;
    value = random_word();
    node = value[4:0];
    if (node == NODE)
      node = 5'h1F;
    ring_push({1'b1, value[5], value[6], node}, TAG_EXACT);
    ring_push(random_byte(), TAG_EXACT, 0);
    ring_push(random_byte(), TAG_EXACT, 0);
  endfunction

  always @(posedge ring_clk) begin
    ring_byte_t entry;
    logic [7:0] idle;
    if (ring_queue.size() == 0 && ring_background && random_below(6) == 0)
      ring_push_other_frame();
    if (ring_hold_after_reset && (ring_rst_n !== 1'b1 || ring_cycle < ring_quiet_until)) begin
      ring_in <= 8'h00;
      ring_in_tag <= TAG_EXACT;
    end else if (ring_queue.size() != 0) begin
      entry = ring_queue.pop_front();
      ring_in <= entry.value;
      ring_in_tag <= entry.tag;
      ring_sent_index[entry.sequence_number % 64] = ring_cycle + 1;
      ring_sent_sequence = int'(entry.sequence_number);
    end else begin
      idle = random_byte();
      ring_in <= ring_random_idle ? {1'b0, idle[6:0]} : 8'h00;
      ring_in_tag <= TAG_EXACT;
    end
  end

  // RING MONITOR
  logic [7:0] ring_in_history [1024];
  logic [1:0] ring_tag_history [1024];
  logic [7:0] ring_out_history [1024];
  bit core_low_history [1024];
  bit ring_low_history [1024];
  longint unsigned ring_reset_last_low = 0;

  always @(posedge ring_clk) begin
    longint unsigned index;
    logic [7:0] expected;
    logic [1:0] tag;
    index = ring_cycle;
    ring_in_history[index % 1024] = ring_in;
    ring_tag_history[index % 1024] = ring_in_tag;
    ring_out_history[index % 1024] = ring_out;
    core_low_history[index % 1024] = rst_n !== 1'b1;
    ring_low_history[index % 1024] = ring_rst_n !== 1'b1;
    if (ring_rst_n !== 1'b1)
      ring_reset_last_low = index;
    if (checks_enabled && index >= RING_LATENCY) begin
      expected = ring_in_history[(index - RING_LATENCY) % 1024];
      tag = ring_tag_history[(index - RING_LATENCY) % 1024];
      if (ring_rst_n !== 1'b1 || index - ring_reset_last_low <= RING_RELEASE_IDLE) begin
        if (ring_out !== 8'h00)
          fail($sformatf("ring_out %02h at edge %0d after the last ring reset sample, expected 00", ring_out, index - ring_reset_last_low));
      end else if (tag == TAG_EXACT && ring_out !== expected)
        fail($sformatf("ring_out %02h, expected %02h from %0d ring cycles before", ring_out, expected, RING_LATENCY));
      else if (tag == TAG_HEADER && (ring_out & 8'hDF) !== (expected & 8'hDF))
        fail($sformatf("ring_out header %02h from %02h", ring_out, expected));
      else if (tag == TAG_DATA && $isunknown(ring_out))
        fail("ring_out data byte unknown");
    end
  end

  // ACCESS RULES
  localparam int RULE_NORMAL = 0;
  localparam int RULE_REFUSE = 1;
  localparam int RULE_EITHER = 2;

  // Outcome that the resets allow for a frame whose header was sampled at this ring edge.
  function automatic int access_rule(longint unsigned index, bit read);
    bit held;
    bit recent;
    bit ring_recent;
    held = 1;
    /* verilator unroll_disable */
    for (int back = 0; back <= RESET_FALL_WINDOW; back++)
      held = held && core_low_history[(index - longint'(back)) % 1024];
    if (held)
      return RULE_REFUSE;
    recent = 0;
    ring_recent = 0;
    /* verilator unroll_disable */
    for (int back = 0; back <= RESET_ACCESS_WINDOW; back++) begin
      recent = recent || core_low_history[(index - longint'(back)) % 1024];
      ring_recent = ring_recent || ring_low_history[(index - longint'(back)) % 1024];
    end
    if (recent || (read && ring_recent))
      return RULE_EITHER;
    return RULE_NORMAL;
  endfunction

  // REGISTER MODEL
  function automatic bit register_mapped(logic [7:0] address);
    return address <= 8'h04 || address == 8'h08 || address == 8'h09 || (address >= 8'h10 && address <= 8'h1A);
  endfunction

  function automatic logic [7:0] register_value(logic [7:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_BEAM_ENABLE: return {4'h0, beam_enable_model};
      ADDRESS_THRESHOLD_0: return threshold_model[7:0];
      ADDRESS_THRESHOLD_1: return threshold_model[15:8];
      ADDRESS_THRESHOLD_2: return {7'h00, threshold_model[16]};
      ADDRESS_ACTIVE_MASK: return {4'h0, active_mask_model};
      ADDRESS_ENSEMBLE_COUNT_0: return 8'(counter_ensemble);
      ADDRESS_ENSEMBLE_COUNT_1: return 8'(ensemble_count_latched);
      ADDRESS_PULSE_ERROR_COUNT: return 8'(counter_pulse_error);
      ADDRESS_NINTH_PULSE_COUNT: return 8'(counter_ninth_pulse);
      ADDRESS_RESTART_COUNT: return 8'(counter_restart);
      ADDRESS_OVERRUN_COUNT: return 8'(counter_overrun);
      8'h16: return 8'(counter_drop[0]);
      8'h17: return 8'(counter_drop[1]);
      8'h18: return 8'(counter_drop[2]);
      8'h19: return 8'(counter_drop[3]);
      ADDRESS_REJECT_COUNT: return 8'(counter_reject);
      default: return 8'h00;
    endcase
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [7:0] data);
    case (address)
      ADDRESS_BEAM_ENABLE: beam_enable_model = data[3:0];
      ADDRESS_THRESHOLD_0: threshold_staged_0 = data;
      ADDRESS_THRESHOLD_1: threshold_staged_1 = data;
      ADDRESS_THRESHOLD_2: threshold_model = {data[0], threshold_staged_1, threshold_staged_0};
      default: ;
    endcase
  endfunction

  task automatic set_threshold(logic [16:0] value);
    write_register(ADDRESS_THRESHOLD_0, value[7:0]);
    write_register(ADDRESS_THRESHOLD_1, value[15:8]);
    write_register(ADDRESS_THRESHOLD_2, {7'h00, value[16]});
    ring_idle(QUEUE_SPACING + 1);
    threshold_old = value;
    threshold_new = value;
  endtask

  task automatic settle();
    ring_idle(STATUS_AGE + 2);
  endtask

  // RING ACCESS
  // One process makes every ring access from a queue of requests, so that its code is compiled once.
  localparam int RING_READ = 0;
  localparam int RING_READ_CHECKED = 1;
  localparam int RING_CHECK = 2;
  localparam int RING_CHECK_ALL = 3;
  localparam int RING_WAIT_VALID = 4;
  localparam int RING_WRITE = 5;
  localparam int RING_WRITE_REGISTER = 6;
  localparam int RING_WRITE_REFUSED = 7;

  typedef struct packed {
    logic [2:0] kind;
    logic [7:0] address;
    logic [7:0] data;
    logic [7:0] expected;
    logic [7:0] limit;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int ring_issued = 0;
  int ring_served = 0;
  bit ring_reply_accepted [16];
  logic [7:0] ring_reply_value [16];
  longint unsigned ring_reply_index [16];

  task automatic ring_idle(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic ring_call(int kind, logic [7:0] address, logic [7:0] data, logic [7:0] expected, int limit,
                           output bit accepted, output logic [7:0] value, output longint unsigned index);
    ring_request_t request;
    int ticket;
    ticket = ring_issued;
    request.kind = 3'(kind);
    request.address = address;
    request.data = data;
    request.expected = expected;
    request.limit = 8'(limit);
    ring_requests.push_back(request);
    ring_issued++;
    while (ring_served <= ticket)
      @(ring_served);
    accepted = ring_reply_accepted[ticket % 16];
    value = ring_reply_value[ticket % 16];
    index = ring_reply_index[ticket % 16];
  endtask

  task automatic ring_frame(logic [7:0] header, logic [7:0] address, logic [7:0] data,
                            output logic [7:0] header_out, output logic [7:0] address_out,
                            output logic [7:0] data_out, output longint unsigned index);
    int sequence_number;
    sequence_number = ring_next_sequence;
    ring_push(header, TAG_HEADER);
    ring_push(address, TAG_EXACT, 0);
    ring_push(data, TAG_DATA, 0);
    while (ring_sent_sequence < sequence_number)
      @(posedge ring_clk);
    index = ring_sent_index[sequence_number % 64];
    while (ring_cycle <= index + 2 + RING_LATENCY)
      @(posedge ring_clk);
    header_out = ring_out_history[(index + RING_LATENCY) % 1024];
    address_out = ring_out_history[(index + 1 + RING_LATENCY) % 1024];
    data_out = ring_out_history[(index + 2 + RING_LATENCY) % 1024];
  endtask

  // The master's accept bit is random, because the node must replace it. A checked read follows the
  // rules of the ring edge that sampled its header.
  task automatic read_frame(logic [7:0] address, bit checked, logic [7:0] expected, output bit accepted,
                            output logic [7:0] value, output longint unsigned index);
    logic [7:0] probe;
    logic [7:0] header_out;
    logic [7:0] address_out;
    logic [7:0] data_out;
    logic [31:0] choice;
    logic [7:0] previous;
    int rule;
    previous = value_before_reset[address[4:0]];
    choice = random_word();
    probe = random_byte();
    ring_frame({1'b1, 1'b0, choice[0], NODE}, address, probe, header_out, address_out, data_out, index);
    if ({header_out[7:6], header_out[4:0]} !== {2'b10, NODE} || address_out !== address)
      fail($sformatf("read frame of %02h came back as %02h %02h", address, header_out, address_out));
    accepted = header_out[5] === 1'b1;
    value = data_out;
    if (!accepted) begin
      counter_reject = saturate(counter_reject);
      if (data_out !== probe)
        fail($sformatf("refused read of %02h changed the data byte %02h to %02h", address, probe, data_out));
    end
    if (address == ADDRESS_ENSEMBLE_COUNT_0 && accepted)
      ensemble_count_latched = counter_ensemble >> 8;
    if (!checked)
      return;
    rule = register_mapped(address) ? access_rule(index, 1) : RULE_REFUSE;
    if (rule == RULE_REFUSE && accepted)
      fail($sformatf("read of %02h accepted with the core in reset or the address unmapped", address));
    if (rule == RULE_NORMAL && !accepted)
      fail($sformatf("read of register %02h not accepted", address));
    if (accepted && value !== expected && !(rule == RULE_EITHER && core_low_history[index % 1024] &&
                                            value === previous))
      fail($sformatf("register %02h reads %02h, expected %02h", address, value, expected));
  endtask

  task automatic write_frame(logic [7:0] address, logic [7:0] data, output bit accepted,
                             output longint unsigned index);
    logic [7:0] header_out;
    logic [7:0] address_out;
    logic [7:0] data_out;
    logic [31:0] choice;
    choice = random_word();
    ring_frame({1'b1, 1'b1, choice[0], NODE}, address, data, header_out, address_out, data_out, index);
    if ({header_out[7:6], header_out[4:0]} !== {2'b11, NODE} || address_out !== address || data_out !== data)
      fail($sformatf("write frame %02h %02h came back as %02h %02h %02h", address, data, header_out,
                     address_out, data_out));
    accepted = header_out[5] === 1'b1;
    if (!accepted)
      counter_reject = saturate(counter_reject);
  endtask

  function automatic bit writable(logic [7:0] address);
    return address >= ADDRESS_BEAM_ENABLE && address <= ADDRESS_THRESHOLD_2;
  endfunction

  function automatic int next_checked_address(int address);
    int next;
    next = address + 1;
    while (next <= address_limit && (!register_mapped(8'(next)) || next == ADDRESS_STATUS))
      next++;
    return next;
  endfunction

  // A write to BEAM_ENABLE or THRESHOLD_2 may find the queue full only within 16 ring cycles of the
  // last accepted one, and is then repeated.
  longint unsigned last_queued_write_index = 0;

  initial begin
    ring_request_t request;
    int kind;
    int address;
    int attempts;
    bit done;
    bit accepted;
    bit queued;
    logic [7:0] value;
    longint unsigned index;
    forever begin
      while (ring_served == ring_issued)
        @(ring_issued);
      request = ring_requests[0];
      kind = int'(request.kind);
      address = int'(request.address);
      attempts = 0;
      done = 0;
      accepted = 0;
      value = 8'h00;
      index = 0;
      while (!done) begin
        attempts++;
        done = 1;
        if (kind < RING_WRITE) begin
          read_frame(8'(address), kind != RING_READ,
                     kind == RING_READ_CHECKED ? request.expected : register_value(8'(address)), accepted, value,
                     index);
          if (kind == RING_CHECK_ALL) begin
            address = next_checked_address(address);
            done = address > address_limit;
          end else if (kind == RING_WAIT_VALID) begin
            done = accepted || attempts >= int'(request.limit);
            if (done && !accepted)
              fail($sformatf("reads still refused after %0d frames", attempts));
          end
        end else begin
          write_frame(request.address, request.data, accepted, index);
          queued = request.address == ADDRESS_BEAM_ENABLE || request.address == ADDRESS_THRESHOLD_2;
          if (kind == RING_WRITE_REFUSED && accepted) begin
            if (!writable(request.address) || access_rule(index, 0) == RULE_REFUSE)
              fail($sformatf("write of %02h to %02h accepted, expected a refusal", request.data, request.address));
            else if (!core_low_history[index % 1024])
              apply_write(request.address, request.data);
          end
          if (kind == RING_WRITE_REGISTER && accepted) begin
            if (!core_low_history[index % 1024])
              apply_write(request.address, request.data);
            if (queued)
              last_queued_write_index = index;
          end else if (kind == RING_WRITE_REGISTER) begin
            if (access_rule(index, 0) == RULE_NORMAL && (!queued || index - last_queued_write_index >= QUEUE_SPACING))
              fail($sformatf("write of %02h to register %02h not accepted", request.data, request.address));
            else if (attempts >= 8)
              fail($sformatf("write of %02h to register %02h refused 8 times", request.data, request.address));
            else begin
              done = 0;
              ring_idle(4);
            end
          end
        end
      end
      ring_reply_accepted[ring_served % 16] = accepted;
      ring_reply_value[ring_served % 16] = value;
      ring_reply_index[ring_served % 16] = index;
      void'(ring_requests.pop_front());
      ring_served++;
    end
  end

  task automatic ring_read(logic [7:0] address, output bit accepted, output logic [7:0] value,
                           output longint unsigned index);
    ring_call(RING_READ, address, 8'h00, 8'h00, 1, accepted, value, index);
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data, output bit accepted,
                            output longint unsigned index);
    logic [7:0] value;
    ring_call(RING_WRITE, address, data, 8'h00, 1, accepted, value, index);
  endtask

  task automatic read_checked(logic [7:0] address, logic [7:0] expected, output bit accepted,
                              output logic [7:0] value);
    longint unsigned index;
    ring_call(RING_READ_CHECKED, address, 8'h00, expected, 1, accepted, value, index);
  endtask

  task automatic ring_request(int kind, logic [7:0] address, logic [7:0] data = 8'h00, int limit = 1);
    bit accepted;
    logic [7:0] value;
    longint unsigned index;
    ring_call(kind, address, data, 8'h00, limit, accepted, value, index);
  endtask

  task automatic check_register(logic [7:0] address);
    ring_request(RING_CHECK, address);
  endtask

  task automatic check_registers();
    ring_request(RING_CHECK_ALL, ADDRESS_ID);
  endtask

  task automatic check_status(logic [7:0] expected);
    bit accepted;
    logic [7:0] value;
    read_checked(ADDRESS_STATUS, expected, accepted, value);
  endtask

  task automatic write_register(logic [7:0] address, logic [7:0] data);
    ring_request(RING_WRITE_REGISTER, address, data);
  endtask

  task automatic write_refused(logic [7:0] address, logic [7:0] data);
    ring_request(RING_WRITE_REFUSED, address, data);
  endtask

  // Reads after a reset may be refused until the copies are refreshed, and never return a stale value.
  task automatic wait_copies_valid(int limit);
    ring_request(RING_WAIT_VALID, ADDRESS_BEAM_ENABLE, 8'h00, limit);
  endtask

  // RESETS
  bit core_reset_requested = 0;

  // A release lands at least a nanosecond away from an edge of the clock that samples it, so the
  // edge counts of the reset rules hold exactly.
  task automatic away_from_edge(real first_edge, real period);
    real phase;
    phase = $realtime - first_edge - period * $floor(($realtime - first_edge) / period);
    if (phase < 1.0)
      #(1.0 - phase + 0.137);
    else if (phase > period - 1.0)
      #(period - phase + 1.137);
  endtask

  function automatic bit near_edge(real first_edge, real period, real margin);
    real phase;
    phase = $realtime - first_edge - period * $floor(($realtime - first_edge) / period);
    return phase < margin || phase > period - margin;
  endfunction

  // An assertion also keeps clear of both clocks' edges, so that no check samples it in the same step.
  task automatic clear_of_edges();
    while (near_edge(period_ns / 2.0, period_ns, 0.25) || near_edge(ring_phase_ns, RING_PERIOD_NS, 0.25))
      #(0.3);
  endtask

  task automatic core_reset_assert();
    clear_of_edges();
    rst_n = 1'b0;
    model_accepting = 0;
    lose_expected();
    model_reset_core();
  endtask

  task automatic core_reset_release();
    away_from_edge(period_ns / 2.0, period_ns);
    rst_n = 1'b1;
    fork
      begin
        @(posedge clk);
        @(posedge clk);
        #(0.1);
        model_accepting = test_mbist_enable !== 1'b1;
      end
    join_none
  endtask

  // The rest of a frame that the reset cuts is not sent, so the node does not see its bytes as frames.
  task automatic ring_reset_assert();
    clear_of_edges();
    ring_rst_n = 1'b0;
    model_reset_ring();
    while (ring_queue.size() != 0 && !ring_queue[0].frame_start)
      void'(ring_queue.pop_front());
  endtask

  // Idle bytes follow a ring release by default, so the node has resynchronized before the next frame.
  task automatic ring_reset_release();
    away_from_edge(ring_phase_ns, RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    ring_quiet_until = ring_cycle + RING_RELEASE_IDLE + 2;
  endtask

  task automatic core_reset(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic ring_reset(real length_ns);
    ring_reset_assert();
    #(length_ns);
    ring_reset_release();
  endtask

  task automatic both_resets(real core_delay_ns, real ring_delay_ns);
    fork
      begin
        #(core_delay_ns);
        core_reset(RESET_MINIMUM_NS);
      end
      begin
        #(ring_delay_ns);
        ring_reset(RESET_MINIMUM_NS);
      end
    join
  endtask

  // RUN START
  task automatic start_run();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rf_valid = 1'b0;
    rf_pulse_start = 1'b0;
    rf_ensemble_start = 1'b0;
    rf_data = 64'h0;
    ring_in = 8'h00;
    test_mode = 1'b0;
    test_scan_enable = 1'b0;
    test_scan_in = 11'h000;
    test_mbist_start = 1'b0;
    for (int address = 0; address < 32; address++)
      value_before_reset[address] = 8'h00;
    #(2.0 * RESET_MINIMUM_NS);
    checks_enabled = 1;
    core_reset_release();
    #(13.7);
    ring_reset_release();
    ring_idle(RING_RELEASE_IDLE + 2);
    wait_copies_valid(40);
    check_registers();
    check_status(8'h00);
  endtask

  // RESULT WAITS
  function automatic bit results_complete(int slot);
    for (int b = 0; b < beam_count; b++)
      if (record_received[slot][b] < record_expected[slot][b])
        return 0;
    return 1;
  endfunction

  task automatic wait_results(int slot, int limit);
    longint unsigned deadline;
    deadline = cycle + longint'(limit);
    while (!results_complete(slot)) begin
      if (cycle > deadline) begin
        fail($sformatf("results of ensemble %0d missing after %0d cycles: %0d %0d %0d %0d of %0d %0d %0d %0d",
                       record_number[slot], limit, record_received[slot][0], record_received[slot][1],
                       record_received[slot][2], record_received[slot][3], record_expected[slot][0],
                       record_expected[slot][1], record_expected[slot][2], record_expected[slot][3]));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_received(int count, int limit);
    longint unsigned deadline;
    deadline = cycle + longint'(limit);
    while (results_received < count) begin
      if (cycle > deadline) begin
        fail($sformatf("%0d results received after %0d cycles, expected %0d", results_received, limit, count));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  task automatic check_counters(int ensembles, int pulse_errors, int ninth_pulses, int restarts, int overruns);
    if (counter_ensemble != ensembles || counter_pulse_error != pulse_errors || counter_ninth_pulse != ninth_pulses ||
        counter_restart != restarts || counter_overrun != overruns)
      fail($sformatf("bench acquisition model counts %0d %0d %0d %0d %0d, the case expects %0d %0d %0d %0d %0d",
                     counter_ensemble, counter_pulse_error, counter_ninth_pulse, counter_restart, counter_overrun,
                     ensembles, pulse_errors, ninth_pulses, restarts, overruns));
  endtask

  // WORKLOAD AND ONE BEAM
  task automatic run_full_load(string window_name, logic [3:0] beams);
    int first_slot;
    longint unsigned window_start_cycle;
    real window_start_ns;
    real window_end_ns;
    if (beams != 4'hF) begin
      write_register(ADDRESS_BEAM_ENABLE, {4'h0, beams});
      settle();
      check_register(ADDRESS_BEAM_ENABLE);
    end
    generate_stimulus(2000, 0);
    send_fast_ensemble();
    first_slot = last_completed_slot;
    if (first_slot < 0 || record_mask[first_slot] != beams)
      fail("first ensemble not completed");

    // second ensemble at 8 kHz while the first one sweeps
    generate_stimulus(2000, 0);
    rf_post(RF_PACED, 0, 0, 0, 0, WORD_SPACING, cycle + 200);
    wait (pulse_start_cycle > record_last_word_cycle[first_slot]);
    window_start_cycle = pulse_start_cycle;
    window_start_ns = pulse_start_ns;
    window_end_ns = window_start_ns + real'(WINDOW_CYCLES) * period_ns;
    $display("FIGURE %s_start_ns %0d", window_name, longint'($floor(window_start_ns)));
    $display("FIGURE %s_end_ns %0d", window_name, longint'($floor(window_end_ns)));
    settle();
    check_status({3'b000, 1'b1, beams});

    wait_results(first_slot, 60000);
    if (record_first_result_cycle[first_slot] <= window_start_cycle + WINDOW_CYCLES)
      fail($sformatf("first result at cycle %0d, inside the window ending at cycle %0d, so the window is not inside the sweeps",
                     record_first_result_cycle[first_slot], window_start_cycle + WINDOW_CYCLES));
    if (beams == 4'hF)
      $display("FIGURE ensemble_cycles %0d", record_last_result_cycle[first_slot] - record_last_word_cycle[first_slot]);
    else
      note($sformatf("one-beam ensemble cycles %0d",
                     record_last_result_cycle[first_slot] - record_last_word_cycle[first_slot]));

    // a beam enabled in mid-ensemble is not latched into its mask
    write_register(ADDRESS_BEAM_ENABLE, 8'h0F);
    rf_stop = 1;
    settle();
    check_registers();
    check_status(8'h10);
  endtask

  // IDLE
  task automatic run_idle();
    real window_start_ns;
    wait_cycles(1000);
    window_start_ns = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'($floor(window_start_ns)));
    $display("FIGURE idle_end_ns %0d", longint'($floor(window_start_ns + real'(WINDOW_CYCLES) * period_ns)));
    wait_cycles(WINDOW_CYCLES + 10);
    check_status(8'h00);
    check_registers();
  endtask

  // MEMORY BIST
  longint unsigned mbist_rise_cycle = 0;

  task automatic mbist_pulse(real phase_ns);
    @(posedge clk);
    #(phase_ns);
    mbist_rise_cycle = cycle;
    test_mbist_start = 1'b1;
    #(10.0 * period_ns + 3.3);
    test_mbist_start = 1'b0;
    #(10.0 * period_ns + 1.9);
  endtask

  // Both ports are read a little after each edge, so that the cycle count and done
  // belong to the same edge.
  task automatic wait_mbist_done(longint unsigned started);
    longint unsigned edges;
    while (test_mbist_done !== 1'b1) begin
      if (cycle > started + MBIST_EDGES) begin
        fail($sformatf("memory BIST not done at edge %0d after the rising edge of test_mbist_start", MBIST_EDGES));
        finish_run();
      end
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
    edges = cycle - started;
    if (edges != MBIST_EDGES)
      fail($sformatf("memory BIST done after edge %0d, expected edge %0d", edges, MBIST_EDGES));
    note($sformatf("memory BIST done after edge %0d", edges));
  endtask

  task automatic run_mbist();
    longint unsigned started;
    check_status(8'h00);

    // first test, with a second start edge and RF words during it
    mbist_pulse(1.7 + real'(seed % 3) * 0.4);
    started = mbist_rise_cycle;
    settle();
    check_status(8'h20);
    mbist_pulse(5.0);
    rf_words(1, 1'b1, 1'b1, 5);
    rf_words(40, 1'b0, 1'b0, 5);
    rf_words(2, 1'b0, 1'b1, 7);
    mbist_done_allowed = 1;
    wait_mbist_done(started);
    repeat (200) @(posedge clk);
    if (test_mbist_done !== 1'b1)
      fail("test_mbist_done fell without a new start");
    settle();
    check_status(8'h40);
    check_registers();

    // second test: done falls at the start
    fork
      mbist_pulse(8.6 - real'(seed % 3) * 0.4);
    join_none
    wait (test_mbist_start === 1'b1);
    started = mbist_rise_cycle;
    repeat (MBIST_CLEAR) @(posedge clk);
    #(DRIVE_DELAY_NS);
    if (test_mbist_done !== 1'b0)
      fail($sformatf("test_mbist_done still high %0d cycles after a new start", MBIST_CLEAR));
    wait_mbist_done(started);
    settle();
    check_status(8'h40);

    // a core reset clears done
    #(3.1);
    core_reset(RESET_MINIMUM_NS);
    mbist_done_allowed = 0;
    repeat (10) @(posedge clk);
    ring_idle(RESET_ACCESS_WINDOW + 1);
    wait_copies_valid(40);
    check_status(8'h00);
    check_registers();
  endtask

  // MEMORY BIST UNDER TRAFFIC
  localparam int MBIST_LEAD = 2;              // clk cycles from the mode to the first start edge
  localparam int MBIST_WAIT_EDGES = 10300;    // done of a test that waited, after the last result word
  localparam int MBIST_QUIET_CYCLES = 32;     // no word taken for this long before a test that need not wait
  localparam int MBIST_HOLD_CYCLES = 20000;
  localparam int MBIST_RESET_QUIET = 12000;
  localparam int MBIST_CANCEL_QUIET = 12000;  // done stays low this long after a fall that cancels a test
  localparam int MBIST_IGNORED_QUIET = 11000; // done stays low this long after a release that ignores the start
  localparam int MBIST_LATE_EDGES = 100;      // edges past MBIST_EDGES that a missing done is awaited
  localparam real MODE_PHASE_NS = 2.9;
  localparam real START_PHASE_NS = 3.7;
  localparam real RESET_START_PHASE_NS = 4.0; // start edge after a clk edge, in the first cycles after a core reset
  longint unsigned mode_rise_cycle = 0;
  longint unsigned mode_fall_cycle = 0;
  bit mbist_waits = 0;

  task automatic mbist_mode_rise();
    mode_rise_cycle = cycle;
    test_mbist_enable = 1'b1;
    model_accepting = 0;
  endtask

  // The RF capture follows the mode 2 or 3 edges after it falls, and the model takes words again
  // from the third edge.
  task automatic mbist_mode_fall();
    @(posedge clk);
    #(MODE_PHASE_NS);
    mode_fall_cycle = cycle;
    test_mbist_enable = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #(0.1);
    model_accepting = 1;
  endtask

  // Start edge at least lead cycles after the mode rose, high for 4 cycles
  task automatic mbist_request(int lead);
    do begin
      @(posedge clk);
      #(0.1);
    end while (cycle < mode_rise_cycle + longint'(lead));
    #(START_PHASE_NS - 0.1);
    mbist_rise_cycle = cycle;
    mbist_waits = expected_pending() != 0 || cycle < last_result_cycle + MBIST_QUIET_CYCLES ||
                  (last_valid_seen && cycle < last_valid_cycle + MBIST_QUIET_CYCLES);
    test_mbist_start = 1'b1;
    repeat (MBIST_CLEAR) @(posedge clk);
    #(DRIVE_DELAY_NS);
    if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)
      fail($sformatf("test_mbist_done or test_mbist_fail still high %0d cycles after a new start", MBIST_CLEAR));
    mbist_done_allowed = 0;
    #(START_PHASE_NS - DRIVE_DELAY_NS);
    test_mbist_start = 1'b0;
  endtask

  // Busy bits aside, since the beams may end their readout during the read
  task automatic check_mbist_status();
    bit accepted;
    logic [7:0] value;
    longint unsigned index;
    settle();
    ring_read(ADDRESS_STATUS, accepted, value, index);
    if (accepted !== 1'b1 || value[7:4] !== 4'b0010)
      fail($sformatf("STATUS reads %02h (accepted %b) after a start edge, expected bits 7:4 to be 0010", value,
                     accepted));
  endtask

  // A test requested with the block quiet ends at edge MBIST_EDGES. One that waits ends after the
  // transfer of the last result word, and at most MBIST_WAIT_EDGES after it.
  task automatic wait_mbist_bounded(int limit);
    longint unsigned latest;
    while (test_mbist_done !== 1'b1) begin
      if (cycle > mbist_rise_cycle + longint'(limit)) begin
        fail($sformatf("memory BIST not done %0d cycles after the start edge", limit));
        finish_run();
      end
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (mbist_waits ? expected_pending() == 0 : cycle >= mbist_rise_cycle + MBIST_EDGES)
        mbist_done_allowed = 1;
    end
    if (expected_pending() != 0)
      fail($sformatf("test_mbist_done rose with %0d result words not yet transferred", expected_pending()));
    latest = last_result_cycle > mbist_rise_cycle ? last_result_cycle : mbist_rise_cycle;
    if (!mbist_waits && cycle != mbist_rise_cycle + MBIST_EDGES)
      fail($sformatf("memory BIST done after edge %0d, expected edge %0d", cycle - mbist_rise_cycle, MBIST_EDGES));
    if (mbist_waits && cycle > latest + MBIST_WAIT_EDGES)
      fail($sformatf("memory BIST done %0d edges after the last result word and %0d after the start edge, at most %0d",
                     longint'(cycle) - longint'(last_result_cycle), cycle - mbist_rise_cycle, MBIST_WAIT_EDGES));
    note($sformatf("memory BIST done after edge %0d from the start edge, %0d from the last result word",
                   cycle - mbist_rise_cycle, longint'(cycle) - longint'(last_result_cycle)));
    if (test_mbist_fail !== 1'b0)
      fail("test_mbist_fail high with done");
  endtask

  task automatic mode_after_last_word(int count, int offset);
    longint unsigned target;
    while (counter_ensemble == count) begin
      @(posedge clk);
      #(0.1);
    end
    target = record_last_word_cycle[last_completed_slot] + 1 + longint'(offset);
    while (cycle < target) begin
      @(posedge clk);
      #(0.1);
    end
    #(MODE_PHASE_NS - 0.1);
    mbist_mode_rise();
  endtask

  // An ensemble in func, then the mode rises offset cycles after the edge that samples the ensemble's
  // last word, and a test is requested. Every beam must deliver the ensemble before the test runs.
  task automatic mbist_after_ensemble(int offset);
    int count;
    int slot;
    int lead;
    lead = MBIST_LEAD + random_below(3);
    generate_stimulus(2000, 0);
    count = counter_ensemble;
    fork
      mode_after_last_word(count, offset);
    join_none
    send_fast_ensemble();
    slot = last_completed_slot;
    if (counter_ensemble == count || record_mask[slot] != 4'hF) begin
      fail("ensemble not completed with mask F");
      finish_run();
    end
    wait (test_mbist_enable === 1'b1);
    note($sformatf("test_mbist_enable rises %0d cycles after the edge that samples the last word of ensemble %0d",
                   mode_rise_cycle - record_last_word_cycle[slot] - 1, record_number[slot]));
    mbist_request(lead);
    check_mbist_status();
    wait_mbist_bounded(80000);
    mbist_mode_fall();
    wait_results(slot, 60000);
    settle();
    check_registers();
    check_status(8'h40);
  endtask

  // The first ensemble's readout is held by result_ready, and the second one's start is pending
  // behind it when the test is requested.
  task automatic mbist_behind_readout();
    int first_slot;
    int second_slot;
    int lead;
    int received;
    lead = MBIST_LEAD + random_below(3);
    generate_stimulus(2000, 0);
    send_fast_ensemble();
    first_slot = last_completed_slot;
    ready_mode = READY_LOW;
    generate_stimulus(2000, 0);
    rf_quiet(int'(record_last_word_cycle[first_slot] + 5000 - cycle) - 1);
    send_fast_ensemble();
    second_slot = last_completed_slot;
    if (second_slot == first_slot || record_mask[second_slot] != 4'hF) begin
      fail("second ensemble not completed with mask F");
      finish_run();
    end
    while (cycle < record_last_word_cycle[second_slot] + 2000) begin
      @(posedge clk);
      #(0.1);
    end
    #(MODE_PHASE_NS - 0.1);
    mbist_mode_rise();
    received = results_received;
    mbist_request(lead);
    settle();
    check_status(8'h2F);

    // RF words in the mode, while the beams are busy
    rf_words(1, 1'b1, 1'b1, 5);
    rf_words(200, 1'b0, 1'b0, 5);
    rf_words(1, 1'b0, 1'b1, 5);
    settle();
    check_registers();

    while (cycle < mbist_rise_cycle + MBIST_HOLD_CYCLES) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
    check_status(8'h2F);
    if (results_received != received)
      fail("result words transferred with result_ready low");
    note($sformatf("test_mbist_done low %0d cycles after the start edge with result_ready low",
                   cycle - mbist_rise_cycle));
    ready_mode = READY_HIGH;
    wait_mbist_bounded(120000);
    mbist_mode_fall();
    wait_results(first_slot, 60000);
    wait_results(second_slot, 60000);
    settle();
    check_registers();
    check_status(8'h40);
  endtask

  // A start that rises in a core reset and is still high when the reset ends starts no test.
  task automatic mbist_start_through_reset();
    int fall_cycles;
    longint unsigned release_cycle;
    fall_cycles = 5 + random_below(296);
    wait_cycles(50);

    // assertion and release in mid-cycle
    do begin
      @(posedge clk);
      #(period_ns / 2.0);
    end while (near_edge(ring_phase_ns, RING_PERIOD_NS, 0.25));
    core_reset_assert();
    #(RESET_MINIMUM_NS / 2.0 + 3.3);
    test_mbist_start = 1'b1;
    #(RESET_MINIMUM_NS / 2.0 - 3.3);
    core_reset_release();
    release_cycle = cycle;
    repeat (fall_cycles) @(posedge clk);
    #(START_PHASE_NS);
    test_mbist_start = 1'b0;
    note($sformatf("test_mbist_start falls %0d cycles after the core reset ends", fall_cycles));
    reset_checks();
    while (cycle < release_cycle + MBIST_RESET_QUIET) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
    if (test_mbist_done !== 1'b0)
      fail("test_mbist_done high after a start held through a core reset");
    note($sformatf("test_mbist_done low %0d cycles after the core reset ends", cycle - release_cycle));

    // a new edge starts a test
    mbist_request(MBIST_LEAD);
    settle();
    check_status(8'h20);
    wait_mbist_bounded(MBIST_EDGES + 100);
    settle();
    check_registers();
    check_status(8'h40);
    mbist_mode_fall();
  endtask

  // MODE HELD THROUGH A CORE RESET
  // Assertion and release fall in mid-cycle, so the first edge after the release is edge 1.
  task automatic core_reset_in_mode();
    do begin
      @(posedge clk);
      #(period_ns / 2.0);
    end while (near_edge(ring_phase_ns, RING_PERIOD_NS, 0.25));
    core_reset_assert();
    #(RESET_MINIMUM_NS);
    mbist_done_allowed = 0;
    core_reset_release();
  endtask

  // A missing or late done is reported without ending the run, so that the later stages still run.
  task automatic wait_mbist_at_edge(int start_edge);
    longint unsigned limit;
    limit = mbist_rise_cycle + MBIST_EDGES + MBIST_LATE_EDGES;
    while (test_mbist_done !== 1'b1 && cycle < limit) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (cycle >= mbist_rise_cycle + MBIST_EDGES)
        mbist_done_allowed = 1;
    end
    if (test_mbist_done !== 1'b1)
      fail($sformatf("memory BIST with its start at edge %0d after a core reset in the mode not done after edge %0d, expected %0d",
                     start_edge, cycle - mbist_rise_cycle, MBIST_EDGES));
    else if (cycle != mbist_rise_cycle + MBIST_EDGES)
      fail($sformatf("memory BIST with its start at edge %0d after a core reset in the mode done after edge %0d, expected %0d",
                     start_edge, cycle - mbist_rise_cycle, MBIST_EDGES));
    else
      note($sformatf("memory BIST with its start at edge %0d after a core reset done after edge %0d, %0d after rst_n rose",
                     start_edge, cycle - mbist_rise_cycle, cycle - mbist_rise_cycle + longint'(start_edge) - 1));
    if (test_mbist_fail !== 1'b0)
      fail("test_mbist_fail high with done");
  endtask

  // The start rises after edge start_edge - 1, so edge start_edge samples it, and stays high for 4 cycles.
  task automatic mbist_start_after_mode_reset(int start_edge);
    core_reset_in_mode();
    repeat (start_edge - 1) @(posedge clk);
    #(RESET_START_PHASE_NS);
    mbist_rise_cycle = cycle;
    test_mbist_start = 1'b1;
    repeat (MBIST_CLEAR) @(posedge clk);
    #(RESET_START_PHASE_NS);
    test_mbist_start = 1'b0;
    reset_checks(8'h20);
    wait_mbist_at_edge(start_edge);
    settle();
    check_status(8'h40);
  endtask

  // A start sampled at edge 1 or 2 is seen while the core is still in reset, so it requests no test
  // until it falls and rises again. For edge 1 the start rises 4 ns after the release, 1 ns before the edge.
  task automatic mbist_start_ignored_after_mode_reset(int start_edge);
    longint unsigned release_cycle;
    core_reset_in_mode();
    release_cycle = cycle;
    repeat (start_edge - 1) @(posedge clk);
    #(RESET_START_PHASE_NS);
    test_mbist_start = 1'b1;
    repeat (MBIST_CLEAR) @(posedge clk);
    #(RESET_START_PHASE_NS);
    test_mbist_start = 1'b0;
    reset_checks(8'h00);

    // no test from the first start
    while (cycle < release_cycle + MBIST_IGNORED_QUIET) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (test_mbist_done !== 1'b0 && !mbist_done_allowed) begin
        fail($sformatf("test_mbist_done high after edge %0d after rst_n rose, with the start at edge %0d after a core reset in the mode",
                       cycle - release_cycle, start_edge));
        // Let done through once reported, because it holds until the next start and the output check
        // would otherwise fail every cycle and end the run.
        mbist_done_allowed = 1;
      end
    end
    if (!mbist_done_allowed)
      note($sformatf("test_mbist_done low up to edge %0d after rst_n rose, with the start at edge %0d", cycle - release_cycle,
                     start_edge));

    // a new edge starts a test
    mbist_request(MBIST_LEAD);
    settle();
    check_status(8'h20);
    wait_mbist_bounded(MBIST_EDGES + MBIST_LATE_EDGES);
    settle();
    check_registers();
    check_status(8'h40);
  endtask

  function automatic string counter_name(logic [7:0] address);
    case (address)
      ADDRESS_ACTIVE_MASK: return "ACTIVE_MASK";
      ADDRESS_ENSEMBLE_COUNT_0: return "ENSEMBLE_COUNT_0";
      ADDRESS_ENSEMBLE_COUNT_1: return "ENSEMBLE_COUNT_1";
      ADDRESS_PULSE_ERROR_COUNT: return "PULSE_ERROR_COUNT";
      ADDRESS_NINTH_PULSE_COUNT: return "NINTH_PULSE_COUNT";
      ADDRESS_RESTART_COUNT: return "RESTART_COUNT";
      ADDRESS_OVERRUN_COUNT: return "OVERRUN_COUNT";
      default: return $sformatf("DROP_COUNT_%0d", address - ADDRESS_DROP_COUNT_0);
    endcase
  endfunction

  // ACTIVE_MASK and every core counter, ENSEMBLE_COUNT_0 first so that it latches ENSEMBLE_COUNT_1
  task automatic check_nothing_counted(string words);
    logic [7:0] address;
    bit accepted;
    logic [7:0] value;
    longint unsigned index;
    string values;
    settle();
    values = "";
    address = ADDRESS_ACTIVE_MASK;
    while (address <= ADDRESS_DROP_COUNT_0 + 8'(BEAMS - 1)) begin
      ring_read(address, accepted, value, index);
      if (accepted !== 1'b1)
        fail($sformatf("read of %s refused after %s", counter_name(address), words));
      else if (value !== 8'h00)
        fail($sformatf("%s reads %02h after %s, expected 00", counter_name(address), value, words));
      values = {values, $sformatf(" %s %02h", counter_name(address), value)};
      address = address == ADDRESS_ACTIVE_MASK ? ADDRESS_ENSEMBLE_COUNT_0 : address + 8'h01;
    end
    note($sformatf("after %s:%s", words, values));
    check_status(8'h00);
  endtask

  // RF from edge 3 after the release is ignored, from a pulse start or a whole ensemble.
  task automatic rf_after_mode_reset(bit ensemble);
    string words;
    if (ensemble)
      generate_stimulus(2000, 0);
    core_reset_in_mode();
    @(posedge clk);
    if (ensemble)
      rf_post(RF_PULSES, 0, PULSES);
    else begin
      rf_post(RF_WORDS, 1, 0, 1'b0, 1'b1);
      rf_post(RF_WORDS, DEPTHS - 1);
      rf_post(RF_WORDS, 1, 0, 1'b0, 1'b1);
    end
    repeat (2) @(posedge clk);
    if (rf_valid !== 1'b1 || rf_pulse_start !== 1'b1 || rf_ensemble_start !== ensemble)
      fail($sformatf("bench drove no %s word for edge 3 after rst_n rose", ensemble ? "ensemble start" : "pulse start"));
    rf_wait();
    words = ensemble ? "an ensemble from edge 3 after a core reset in the mbist mode" :
                       "a pulse start at edge 3 after a core reset in the mbist mode and a pulse after it";
    check_nothing_counted(words);
  endtask

  // All four beams sweep an ensemble while a requested test waits, and the mode falls before their
  // readout. No test may run, neither then nor after the readout.
  task automatic mbist_cancelled_in_wait();
    int count;
    int slot;
    int lead;
    int offset;
    int hold;
    bit accepted;
    logic [7:0] value;
    longint unsigned index;
    longint unsigned deadline;
    lead = MBIST_LEAD + random_below(3);
    offset = 100 + random_below(19901);
    hold = 1000 + random_below(19001);
    generate_stimulus(2000, 0);
    count = counter_ensemble;
    send_fast_ensemble();
    slot = last_completed_slot;
    if (counter_ensemble == count || record_mask[slot] != 4'hF) begin
      fail("ensemble not completed with mask F");
      finish_run();
    end
    mode_after_last_word(count, offset);
    note($sformatf("test_mbist_enable rises %0d cycles after the edge that samples the last word of ensemble %0d",
                   mode_rise_cycle - record_last_word_cycle[slot] - 1, record_number[slot]));
    mbist_request(lead);
    settle();
    check_status(8'h2F);

    // test waits behind the sweeps
    while (cycle < mbist_rise_cycle + longint'(hold)) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
    check_status(8'h2F);
    if (expected_pending() != BEAMS * GATES) begin
      fail($sformatf("result words of ensemble %0d left before the mode fell, so the beams may no longer be busy",
                     record_number[slot]));
      finish_run();
    end
    mbist_mode_fall();
    note($sformatf("test_mbist_enable falls %0d cycles after the start edge, %0d after the last word",
                   mode_fall_cycle - mbist_rise_cycle, mode_fall_cycle - record_last_word_cycle[slot] - 1));
    settle();
    ring_read(ADDRESS_STATUS, accepted, value, index);
    if (accepted !== 1'b1 || value !== 8'h0F)
      fail($sformatf("STATUS reads %02h (accepted %b) after test_mbist_enable fell in a waiting test, expected 0F",
                     value, accepted));

    // no test through the readout and after it
    deadline = cycle + 80000;
    while (!results_complete(slot) || cycle < mode_fall_cycle + MBIST_CANCEL_QUIET ||
           cycle < last_result_cycle + MBIST_WAIT_EDGES) begin
      if (cycle > deadline) begin
        fail($sformatf("results of ensemble %0d missing %0d cycles after test_mbist_enable fell",
                       record_number[slot], cycle - mode_fall_cycle));
        finish_run();
      end
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0) begin
        fail($sformatf("test_mbist_done %b, test_mbist_fail %b %0d cycles after the mode fell in a waiting test",
                       test_mbist_done, test_mbist_fail, cycle - mode_fall_cycle));
        finish_run();
      end
    end
    note($sformatf("test_mbist_done low %0d cycles after test_mbist_enable fell, %0d after the last result word",
                   cycle - mode_fall_cycle, cycle - last_result_cycle));
    settle();
    check_registers();
    check_status(8'h00);
  endtask

  task automatic run_mbist_traffic();
    pulse_gap = 0;
    mbist_start_through_reset();

    // mode held through a core reset, start at edges 1 to 4 or RF at edge 3
    wait_cycles(50);
    #(MODE_PHASE_NS);
    mbist_mode_rise();
    wait_cycles(50);
    mbist_start_ignored_after_mode_reset(1);
    mbist_start_ignored_after_mode_reset(2);
    mbist_start_after_mode_reset(3);
    mbist_start_after_mode_reset(4);
    rf_after_mode_reset(0);
    rf_after_mode_reset(1);

    // The next stage takes an ensemble in func against the reference.
    mbist_mode_fall();

    // mode right after a completion
    mbist_after_ensemble(0);
    mbist_after_ensemble(1 + random_below(8));

    // mode near the start, in the middle and near the end of the sweeps
    mbist_after_ensemble(10 + random_below(31));
    mbist_after_ensemble(100 + random_below(39901));
    mbist_after_ensemble(44000 + random_below(301));

    mbist_behind_readout();

    // mode falls while a test waits
    mbist_cancelled_in_wait();

    // func afterwards
    generate_stimulus(2000, 0);
    send_fast_ensemble();
    wait_results(last_completed_slot, 60000);
    settle();
    check_registers();
    check_status(8'h00);
  endtask

  // THRESHOLD CHANGE IN READOUT
  // The resets run ends with this, on the ensemble after its last core reset, so that the ring run
  // needs no ensemble of its own. The threshold rises low byte first.
  task automatic threshold_change_in_readout();
    int slot;
    int started;
    int received;
    write_register(ADDRESS_BEAM_ENABLE, 8'h0F);
    set_threshold(17'h0A000);
    settle();
    generate_stimulus(4, 1);
    ready_mode = READY_RANDOM;
    ready_percent = 8;
    started = ensembles_started;
    received = results_received;
    rf_post(RF_PULSES, 0, PULSES);
    wait (ensembles_started > started);
    settle();
    check_status(8'h10);
    rf_wait();
    slot = last_completed_slot;
    threshold_new = 17'h10000;
    wait_received(received + 20, 60000);
    check_status(8'h0F);
    while (threshold_old_only < 4 && results_received < received + 150)
      @(posedge clk);
    write_register(ADDRESS_THRESHOLD_0, 8'h00);
    write_register(ADDRESS_THRESHOLD_1, 8'h00);
    write_register(ADDRESS_THRESHOLD_2, 8'h01);
    wait_results(slot, 60000);
    if (threshold_old_only == 0 || threshold_new_only == 0)
      fail($sformatf("threshold change not seen in the readout: %0d results obey only the old, %0d only the new",
                     threshold_old_only, threshold_new_only));
    note($sformatf("threshold change: %0d results by the old only, %0d by the new only", threshold_old_only,
                   threshold_new_only));
    threshold_old = 17'h10000;
    ready_mode = READY_HIGH;
    settle();
    check_registers();
    check_register(ADDRESS_ENSEMBLE_COUNT_1);
    check_register(ADDRESS_ENSEMBLE_COUNT_0);
    check_register(ADDRESS_ENSEMBLE_COUNT_1);
    check_status(8'h00);
  endtask

  // RING
  task automatic run_ring();
    bit accepted;
    logic [7:0] value;
    longint unsigned index;
    int rejects_before;
    ring_background = 1;
    ring_random_idle = 1;

    // write and read back in the next frame
    for (int i = 0; i < 12; i++) begin
      value = random_byte();
      write_register(ADDRESS_BEAM_ENABLE, value);
      check_register(ADDRESS_BEAM_ENABLE);
    end
    write_register(ADDRESS_THRESHOLD_0, 8'h5A);
    check_register(ADDRESS_THRESHOLD_0);
    write_register(ADDRESS_THRESHOLD_1, 8'hC3);
    check_register(ADDRESS_THRESHOLD_1);
    write_register(ADDRESS_THRESHOLD_2, 8'hFF);
    check_register(ADDRESS_THRESHOLD_0);
    check_register(ADDRESS_THRESHOLD_1);
    check_register(ADDRESS_THRESHOLD_2);
    write_register(ADDRESS_THRESHOLD_2, 8'h00);
    check_register(ADDRESS_THRESHOLD_2);
    check_register(ADDRESS_THRESHOLD_0);
    ring_idle(QUEUE_SPACING + 1);

    // two writes back to back, then a third that may find the queue full
    write_register(ADDRESS_BEAM_ENABLE, 8'h03);
    write_register(ADDRESS_BEAM_ENABLE, 8'h0C);
    check_register(ADDRESS_BEAM_ENABLE);
    ring_write(ADDRESS_BEAM_ENABLE, 8'h06, accepted, index);
    if (accepted)
      apply_write(ADDRESS_BEAM_ENABLE, 8'h06);
    check_register(ADDRESS_BEAM_ENABLE);
    ring_idle(QUEUE_SPACING + 1);
    settle();
    check_register(ADDRESS_BEAM_ENABLE);

    // refused accesses
    for (int i = 0; i < 8; i++) begin
      logic [7:0] address;
      address = i == 0 ? 8'h05 : i == 1 ? 8'h0A : i == 2 ? 8'h1B : i == 3 ? 8'hFF : random_byte();
      if (register_mapped(address))
        address = 8'h40 | address;
      read_checked(address, 8'h00, accepted, value);
    end
    for (int i = 0; i < 8; i++) begin
      logic [7:0] address;
      address = i == 0 ? ADDRESS_ID : i == 1 ? ADDRESS_STATUS : i == 2 ? ADDRESS_ENSEMBLE_COUNT_0 :
                i == 3 ? ADDRESS_REJECT_COUNT : i == 4 ? 8'h33 : i == 5 ? ADDRESS_DROP_COUNT_0 :
                i == 6 ? ADDRESS_ACTIVE_MASK : 8'h81;
      write_refused(address, random_byte());
    end
    check_register(ADDRESS_REJECT_COUNT);
    check_registers();

    // reject counter saturates, and a ring reset clears it with the staged bytes
    rejects_before = counter_reject;
    for (int i = 0; i < 260 - rejects_before; i++)
      read_checked(8'h60, 8'h00, accepted, value);
    check_register(ADDRESS_REJECT_COUNT);
    write_register(ADDRESS_THRESHOLD_0, 8'h77);
    write_register(ADDRESS_THRESHOLD_1, 8'h66);
    ring_idle(3);
    ring_reset(RESET_MINIMUM_NS);
    ring_idle(RING_RELEASE_IDLE + 2);
    wait_copies_valid(40);
    check_registers();
    write_register(ADDRESS_THRESHOLD_2, 8'h00);
    check_registers();
  endtask

  // EDGES
  task automatic run_edges();
    int edge_slot;
    int clean_slot;
    load_case("edges");
    send_case(0, case_word_count);
    edge_slot = last_completed_slot;
    check_counters(1, 0, 0, 0, 0);
    if (edge_slot < 0)
      fail("edges ensemble not completed");
    else
      compare_case_results(edge_slot);

    // the clean case is acquired while the edges case sweeps
    load_case("clean");
    send_case(0, case_word_count);
    clean_slot = last_completed_slot;
    check_counters(2, 0, 0, 0, 0);
    if (clean_slot == edge_slot)
      fail("clean ensemble not completed");
    else
      compare_case_results(clean_slot);
    wait_results(edge_slot, 60000);
    wait_results(clean_slot, 60000);
    settle();
    check_registers();
    check_status(8'h00);
  endtask

  // ERRORS
  function automatic int find_last_start();
    int last;
    last = -1;
    for (int i = 0; i < case_word_count; i++)
      if (case_words[i][65] && case_words[i][64])
        last = i;
    return last;
  endfunction

  // SWEEP ABORT
  // Ensembles 0 and 1 arrive with no gap between pulses, so ensemble 1 completes while ensemble 0
  // still sweeps. The first word of ensemble 2 then aborts ensemble 0 in the cycle in which sweep
  // ABORT_SWEEP is entered, and ensemble 1 starts from its pending start. The lead was measured on
  // the RTL, because the specification gives the first sweep's start and the window waits between
  // sweeps only roughly. In beam 3 sweep ABORT_SWEEP is entered 18 cycles plus 6 cycles of window
  // waits after the last word, and the abort takes effect 5 cycles after its word is sampled. The
  // waits depend on a partition's bank slot phase, which follows from the run's earlier traffic, and
  // here the abort meets the entry in all four beams. Ensemble 0 is acquired while the error case
  // sweeps, and its last pulse waits for the error case's results, so that it starts on completion.
  localparam int SWEEPS = 43;                 // ceil(128 / 3) at the partition's 3 lanes
  localparam int ABORT_SWEEP = 41;
  localparam int ABORT_LEAD = ABORT_SWEEP * DEPTHS + 18 + 6 - 5;

  task automatic abort_at_sweep_start(int case_slot);
    int first_slot;
    int second_slot;
    longint unsigned target;
    longint unsigned deadline;
    sequencer_model = 1;
    sweep_cycles = SWEEPS * DEPTHS;
    pulse_gap = 0;
    generate_stimulus(2000, 0);
    send_pulses(0, PULSES - 1);
    wait_results(case_slot, 60000);
    send_pulses(PULSES - 1, PULSES);
    first_slot = last_completed_slot;
    if (record_mask[first_slot] != 4'hF)
      fail("beam 3 not in the mask of the next ensemble");
    generate_stimulus(2000, 0);
    send_fast_ensemble();
    second_slot = last_completed_slot;
    pulse_gap = FAST_PULSE_GAP;

    target = record_last_word_cycle[first_slot] + ABORT_LEAD;
    if (target < cycle + 10)
      fail("the second ensemble ended too late for the abort");
    rf_quiet(int'(target - cycle) - 1);
    rf_words(1, 1'b1, 1'b1, 5);
    if (last_valid_cycle != target)
      fail($sformatf("ensemble start sampled at cycle %0d instead of %0d", last_valid_cycle, target));
    rf_words(1, 1'b0, 1'b1, 5);

    // ready falls with the last results in the merge FIFOs and RF stopped
    wait_received(results_received + BEAMS * GATES - 16, 60000);
    ready_mode = READY_LOW;
    wait_cycles(3000);
    ready_mode = READY_HIGH;
    wait_results(second_slot, 2000);
    wait_cycles(300);

    deadline = cycle + 60000;
    while (expected_pending() != 0 && cycle < deadline)
      @(posedge clk);
    if (expected_pending() != 0)
      fail($sformatf("%0d results of the ensemble after the abort missing", expected_pending()));
    for (int b = 0; b < beam_count; b++)
      if (record_expected[first_slot][b] != 0 || record_expected[second_slot][b] == 0)
        fail($sformatf("the sequencer model did not abort the first ensemble of beam %0d and start the second", b));
    sequencer_model = 0;
    settle();
    check_registers();
    check_status(8'h00);
  endtask

  task automatic run_errors();
    int first_slot;
    int clean_start;
    int base [5];
    pulse_gap = 0;
    write_register(ADDRESS_BEAM_ENABLE, 8'h07);
    settle();

    // overruns: idle, a too-early ensemble start, and one after a dropped word
    rf_words(1, 1'b0, 1'b0, 3);
    rf_words(1, 1'b0, 1'b0, 8);
    rf_words(1, 1'b1, 1'b1, 5);
    rf_words(98, 1'b0, 1'b0, 5);
    rf_words(1, 1'b0, 1'b0, 2);
    rf_words(1, 1'b1, 1'b1, 5);
    rf_words(1, 1'b0, 1'b1, 3);
    rf_words(1, 1'b0, 1'b0, 3);
    rf_words(1, 1'b0, 1'b0, 8);
    check_counters(0, 0, 1, 0, 4);
    settle();
    check_registers();

    // long pulse, and an ensemble start without pulse start while idle
    rf_words(1, 1'b1, 1'b1, 5);
    rf_words(1024, 1'b0, 1'b0, 5);
    rf_words(1, 1'b1, 1'b0, 5);
    check_counters(0, 2, 1, 0, 4);

    // random framing and spacing against the bench model
    random_framing(400);
    rf_quiet(10);
    rf_words(1, 1'b1, 1'b0, 5);
    settle();
    check_registers();
    check_status(8'h00);

    // the model's error case, with beam 3 enabled in the middle of its last ensemble
    load_case("errors");
    clean_start = find_last_start();
    base = '{counter_ensemble, counter_pulse_error, counter_ninth_pulse, counter_restart, counter_overrun};
    send_case(0, clean_start + 3000);
    write_register(ADDRESS_BEAM_ENABLE, 8'h0F);
    send_case(clean_start + 3000, case_word_count);
    first_slot = last_completed_slot;
    check_counters(base[0] + 1, base[1] + 2, base[2] + 2, base[3] + 1, base[4]);
    if (first_slot < 0 || record_mask[first_slot] != 4'h7)
      fail("error case ensemble not completed with mask 7");
    else
      compare_case_results(first_slot);
    settle();
    check_registers();

    // the next ensemble includes beam 3, and is aborted in the first cycle of a later sweep
    abort_at_sweep_start(first_slot);

    // saturation of every error counter
    for (int i = 0; i < 260; i++)
      rf_words(1, 1'b0, 1'b1, 5);
    rf_words(261, 1'b1, 1'b1, 5);
    rf_words(260, 1'b1, 1'b0, 5);
    rf_words(262, 1'b0, 1'b0, 2);
    rf_quiet(10);
    check_counters(3, 255, 255, 255, 255);
    settle();
    check_registers();
  endtask

  // BACKPRESSURE
  // Five ensembles arrive back to back with masks F, F, 3, 9 and 1, the last one a single pulse, and
  // result_ready stays low from the first offered result until half a sweep before the fourth
  // ensemble completes. Beams 0 and 1 have their pending start of ensemble 1 replaced by ensemble 2,
  // beam 3 has it dropped by the first word of ensemble 3, and beam 2, outside that mask, keeps it.
  // The first word of ensemble 4 aborts beam 0 in the sweeps of ensemble 2, while beam 1, outside
  // the mask, sweeps on.
  task automatic run_backpressure();
    logic [7:0] masks [5];
    int slots [5];
    longint unsigned completed [5];
    longint unsigned ready_cycle;
    longint unsigned deadline;
    masks = '{8'h0F, 8'h0F, 8'h03, 8'h09, 8'h01};
    ready_cycle = 0;
    sequencer_model = 1;
    ready_mode = READY_LOW;
    first_valid_cycle = 0;

    for (int e = 0; e < 5; e++) begin
      generate_stimulus(2000, 0);
      rf_post(RF_PULSES, 0, e < 4 ? PULSES : 1);

      // next mask, drop counts and status in mid-acquisition
      if (e >= 1 && e <= 3) begin
        wait_cycles(20000);
        write_register(ADDRESS_BEAM_ENABLE, masks[e + 1]);
        settle();
        check_registers();
        check_status(8'h1F);
      end

      // random result_ready from here on
      if (e == 3) begin
        if (ready_cycle < cycle + 100)
          fail($sformatf("result_ready was due to rise at cycle %0d, before the fourth mask was set", ready_cycle));
        else
          wait_cycles(int'(ready_cycle - cycle));
        ready_mode = READY_RANDOM;
        ready_percent = 50;
      end

      rf_wait();
      if (e < 4) begin
        slots[e] = last_completed_slot;
        completed[e] = record_last_word_cycle[slots[e]];
        if (slots[e] < 0 || record_mask[slots[e]] != masks[e][3:0])
          fail($sformatf("ensemble %0d not completed with mask %0h", e, masks[e]));
      end

      // sweep time and the rise of result_ready
      if (e == 1) begin
        if (first_valid_cycle == 0)
          fail("no result offered before the second ensemble completed");
        sweep_cycles = first_valid_cycle - completed[0];
        ready_cycle = completed[0] + 3 * (completed[1] - completed[0]) - sweep_cycles / 2;
        if (ready_cycle - first_valid_cycle <= completed[1] - completed[0])
          fail("result_ready not held low across a whole ensemble period");
        note($sformatf("first result offered %0d cycles after the ensemble completed, result_ready rises at cycle %0d",
                       sweep_cycles, ready_cycle));
      end
    end

    // the remaining results
    deadline = cycle + 80000;
    while (expected_pending() != 0 && cycle < deadline)
      @(posedge clk);
    if (expected_pending() != 0)
      fail($sformatf("%0d expected results missing after the last ensemble", expected_pending()));
    if (counter_drop[0] != 2 || counter_drop[1] != 1 || counter_drop[2] != 0 || counter_drop[3] != 1)
      fail($sformatf("the sequencer model counts drops %0d %0d %0d %0d, the run needs 2 1 0 1 to cover every case",
                     counter_drop[0], counter_drop[1], counter_drop[2], counter_drop[3]));
    ready_mode = READY_HIGH;
    settle();
    check_registers();
    check_status(8'h10);
  endtask

  // RESETS
  task automatic random_register_state();
    logic [31:0] value;
    bit accepted;
    logic [7:0] data;
    value = random_word();
    write_register(ADDRESS_BEAM_ENABLE, {4'h0, value[3:0]});
    set_threshold(value[20:4]);
    write_register(ADDRESS_THRESHOLD_0, random_byte());
    write_register(ADDRESS_THRESHOLD_1, random_byte());
    read_checked(8'h60 | 8'(value[31:28]), 8'h00, accepted, data);
    ring_idle(QUEUE_SPACING + 1);
  endtask

  task automatic reset_checks(logic [7:0] status = 8'h00);
    ring_idle(RESET_ACCESS_WINDOW + 1);
    wait_copies_valid(40);
    check_registers();
    check_status(status);
  endtask

  // Ensemble start sampled at edge 1, 2 or 3 after rst_n rises, and a pulse start 5 cycles later.
  task automatic first_word_after_core_reset(int edge_number);
    int ninth;
    int errors;
    core_reset_assert();
    #(RESET_MINIMUM_NS);
    @(posedge clk);
    #(1.3);
    if (edge_number == 1) begin
      rf_valid = 1'b1;
      rf_pulse_start = 1'b1;
      rf_ensemble_start = 1'b1;
    end
    #(1.7);
    ninth = counter_ninth_pulse;
    errors = counter_pulse_error;
    rst_n = 1'b1;
    fork
      begin
        @(posedge clk);
        @(posedge clk);
        #(0.1);
        model_accepting = 1;
      end
    join_none
    if (edge_number == 1)
      rf_quiet(1);
    else begin
      repeat (edge_number - 2) @(posedge clk);
      rf_words(1, 1'b1, 1'b1, 2);
    end
    rf_quiet(3);
    rf_words(1, 1'b0, 1'b1, 5);
    rf_words(1, 1'b1, 1'b0, 5);
    if (edge_number < 3 && (counter_ninth_pulse != ninth + 1 || counter_pulse_error != errors + 1))
      fail("bench model took a word of edge 1 or 2 after the core reset");
    if (edge_number == 3 && counter_pulse_error != errors + 2)
      fail("bench model ignored the word of edge 3 after the core reset");
  endtask

  // Bytes around a ring release: the byte sampled at edge 3 after release is lead[first].
  task automatic bytes_at_ring_release(logic [7:0] lead [8], int first, logic [1:0] tags [8]);
    ring_hold_after_reset = 0;
    ring_background = 0;
    ring_random_idle = 0;
    ring_reset_assert();
    #(RESET_MINIMUM_NS);
    @(posedge ring_clk);
    #(1.0);
    ring_push(8'h00, TAG_EXACT);
    ring_push(8'h00, TAG_EXACT);
    for (int i = 0; i < 8; i++)
      ring_push(lead[i], tags[i]);
    repeat (first + 1) @(posedge ring_clk);
    #(13.1);
    ring_rst_n = 1'b1;
    ring_idle(12);
    ring_hold_after_reset = 1;
  endtask

  task automatic crossing_sweep(int kind, int steps);
    int sequence_number;
    longint unsigned index;
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [7:0] value;
    bit accepted;
    real step_ns;
    real start_ns;
    step_ns = 7.1 + real'(seed % 5) * 0.013;
    start_ns = 0.3 + real'(seed % 7) * 0.9;
    if (kind == 0)
      set_threshold(17'(random_word()) | 17'h00100);
    for (int k = 0; k < steps; k++) begin
      old_value = {4'h0, beam_enable_model};
      new_value = {4'h0, beam_enable_model ^ (4'h1 + 4'(random_below(15)))};
      sequence_number = ring_next_sequence;
      ring_push({3'b110, NODE}, TAG_HEADER);
      ring_push(ADDRESS_BEAM_ENABLE, TAG_EXACT, 0);
      ring_push(new_value, TAG_DATA, 0);
      while (ring_sent_sequence < sequence_number)
        @(posedge ring_clk);
      index = ring_sent_index[sequence_number % 64];
      while (ring_cycle < index + 2)
        @(posedge ring_clk);
      #(start_ns + real'(k) * step_ns);
      if (kind == 0)
        ring_reset(RESET_MINIMUM_NS);
      else if (kind == 1)
        core_reset(RESET_MINIMUM_NS);
      else
        fork
          core_reset(RESET_MINIMUM_NS);
          ring_reset(RESET_MINIMUM_NS);
        join
      if (kind == 1 && ring_out_history[(index + RING_LATENCY) % 1024][5] !== 1'b1)
        counter_reject = saturate(counter_reject);
      ring_idle(RING_RELEASE_IDLE + 2);
      if (kind == 0) begin
        accepted = 0;
        for (int attempt = 0; attempt < 40 && !accepted; attempt++) begin
          ring_read(ADDRESS_BEAM_ENABLE, accepted, value, index);
          if (!accepted && access_rule(index, 1) == RULE_NORMAL)
            fail("read of BEAM_ENABLE refused after a ring reset had ended");
        end
        if (!accepted)
          fail("BEAM_ENABLE refused 40 times after a ring reset");
        else if (value !== old_value && value !== new_value)
          fail($sformatf("BEAM_ENABLE reads %02h after a ring reset in a write of %02h over %02h", value,
                         new_value, old_value));
        beam_enable_model = value[3:0];
      end else begin
        wait_copies_valid(40);
        check_register(ADDRESS_BEAM_ENABLE);
      end
      check_register(ADDRESS_THRESHOLD_0);
      check_register(ADDRESS_THRESHOLD_1);
      check_register(ADDRESS_THRESHOLD_2);
      if (k % 16 == 0)
        check_registers();
    end
  endtask

  task automatic run_resets(bit traffic);
    bit accepted;
    logic [7:0] value;
    logic [7:0] lead [8];
    logic [1:0] tags [8];
    int slot;
    ring_background = 1;
    ring_random_idle = 1;
    random_register_state();
    check_registers();

    // ring reset alone, in mid-frame
    ring_push({3'b100, NODE}, TAG_HEADER);
    ring_push(ADDRESS_THRESHOLD_1, TAG_EXACT, 0);
    ring_push(8'h00, TAG_DATA, 0);
    ring_idle(2);
    #(17.3);
    ring_reset(RESET_MINIMUM_NS);
    ring_idle(RING_RELEASE_IDLE + 2);
    check_register(ADDRESS_THRESHOLD_1);
    reset_checks();
    write_register(ADDRESS_THRESHOLD_2, 8'h01);
    settle();
    check_registers();

    // core reset alone: refused frames, ignored RF words, staged bytes kept
    random_register_state();
    fork
      core_reset(RESET_MINIMUM_NS);
      begin
        ring_idle(RESET_FALL_WINDOW + 2);
        write_refused(ADDRESS_BEAM_ENABLE, 8'h03);
        read_checked(ADDRESS_ID, ID_VALUE, accepted, value);
        read_checked(ADDRESS_REJECT_COUNT, register_value(ADDRESS_REJECT_COUNT), accepted, value);
      end
      begin
        rf_words(1, 1'b1, 1'b1, 5);
        rf_words(20, 1'b0, 1'b0, 5);
        rf_words(1, 1'b0, 1'b1, 5);
        rf_words(1, 1'b1, 1'b0, 3);
      end
    join
    check_register(ADDRESS_BEAM_ENABLE);
    write_register(ADDRESS_BEAM_ENABLE, 8'h06);
    reset_checks();
    write_register(ADDRESS_THRESHOLD_2, 8'h01);
    settle();
    check_registers();

    // an RF word in each of the first cycles after a core reset
    for (int edge_number = 1; edge_number <= 3; edge_number++)
      first_word_after_core_reset(edge_number);
    reset_checks();

    // both resets, overlapping, from random states
    for (int i = 0; i < 6; i++) begin
      random_register_state();
      both_resets(real'(random_below(400)) + 0.37, real'(random_below(400)) + 0.71);
      reset_checks();
    end

    // bytes around a ring release: a data byte equal to this node's write header as the first byte,
    // a write frame at edges 0 to 3 that is not decoded, and the earliest decoded header at edge 5
    write_register(ADDRESS_BEAM_ENABLE, 8'h05);
    settle();
    for (int release_case = 0; release_case < 9; release_case++) begin
      if (release_case < 4)
        lead = '{8'hC7, 8'h81, 8'hC5, ADDRESS_BEAM_ENABLE, 8'h0A, 8'h00, 8'h00, 8'h00};
      else if (release_case < 8)
        lead = '{{3'b110, NODE}, ADDRESS_BEAM_ENABLE, 8'h0A, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      else
        lead = '{8'h00, 8'h00, {3'b110, NODE}, ADDRESS_BEAM_ENABLE, 8'h0A, 8'h00, 8'h00, 8'h00};
      if (release_case < 8)
        tags = '{TAG_EXACT, TAG_EXACT, TAG_EXACT, TAG_EXACT, TAG_EXACT, TAG_EXACT, TAG_EXACT, TAG_EXACT};
      else
        tags = '{TAG_EXACT, TAG_EXACT, TAG_HEADER, TAG_EXACT, TAG_DATA, TAG_EXACT, TAG_EXACT, TAG_EXACT};
      bytes_at_ring_release(lead, release_case % 4, tags);
      if (release_case == 8) begin
        if (ring_out_history[(ring_reset_last_low + 5 + RING_LATENCY) % 1024] !== {3'b111, NODE})
          fail($sformatf("write header at edge 5 after a ring reset came back as %02h",
                         ring_out_history[(ring_reset_last_low + 5 + RING_LATENCY) % 1024]));
        beam_enable_model = 4'hA;
      end
      reset_checks();
    end
    ring_background = 1;
    ring_random_idle = 1;

    // every phase of a write crossing under each reset
    for (int kind = 0; kind < 3; kind++)
      crossing_sweep(kind, 112);

    if (!traffic)
      return;
    pulse_gap = 0;

    // core reset in mid-acquisition
    generate_stimulus(2000, 0);
    fork
      begin
        wait_cycles(12000);
        core_reset(RESET_MINIMUM_NS);
      end
    join_none
    send_pulses(0, 4);
    settle();
    check_registers();
    check_status(8'h00);

    // an ensemble that starts at edge 3 after a core reset, with ring resets in its acquisition and sweeps
    generate_stimulus(2000, 0);
    core_reset_assert();
    #(RESET_MINIMUM_NS);
    @(posedge clk);
    #(3.1);
    core_reset_release();
    @(posedge clk);
    send_pulses(0, PULSES / 2);
    fork
      begin
        ring_push({3'b100, NODE}, TAG_HEADER);
        ring_push(ADDRESS_ENSEMBLE_COUNT_0, TAG_EXACT, 0);
        ring_push(8'h00, TAG_DATA, 0);
        ring_idle(1);
        #(21.1);
        ring_reset(RESET_MINIMUM_NS);
      end
    join_none
    send_pulses(PULSES / 2, PULSES);
    slot = last_completed_slot;
    if (slot < 0 || record_last_word_cycle[slot] < cycle - 1000)
      fail("ensemble started at edge 3 after a core reset did not complete");
    wait_cycles(15000);
    ring_reset(RESET_MINIMUM_NS);
    reset_checks(8'h0F);

    // ring reset and then core reset in the readout
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    wait_received(results_received + 60, 60000);
    ring_reset(RESET_MINIMUM_NS);
    wait_received(results_received + 90, 60000);
    core_reset(RESET_MINIMUM_NS);
    ready_mode = READY_HIGH;
    reset_checks();

    // the next ensemble completes in full, with a threshold change during its readout
    threshold_change_in_readout();
  endtask

  // TEST SELECTION
  initial begin
    logic [63:0] mixed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (IN_SUITE && test_name.substr(0, 9) == "partition_")
      @(suite_wake);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    mixed = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    random_state = mixed == 0 ? 64'h1 : mixed;
    ring_phase_ns = 1.013 + real'((seed * 7919) % 3700) / 100.0;
    for (int p = 0; p < PULSES; p++)
      for (int h = 0; h < HYPOTHESES; h++)
        offset_table[p][h] = offset(p, h);
    for (int h = 0; h < HYPOTHESES; h++) begin
      offsets_repeat[h] = h > 0;
      for (int p = 0; p < PULSES; p++)
        if (h > 0 && offset_table[p][h] != offset_table[p][h - 1])
          offsets_repeat[h] = 0;
    end
    test_mbist_enable = test_name == "mbist" || test_name == "mbist_traffic";
    result_ready = 1'b0;
    case (test_name)
      "idle": watchdog_cycles = 60000;
      "mbist": watchdog_cycles = 160000;
      "mbist_traffic": watchdog_cycles = 1000000;
      "workload", "one_beam": watchdog_cycles = 160000;
      "ring", "edges": watchdog_cycles = 250000;
      default: watchdog_cycles = 600000;
    endcase
    $display("NOTE %s: seed %0d, clk %0.3f ns, ring_clk 40 ns from %0.3f ns", test_name, seed, period_ns,
             ring_phase_ns);
    check_reference();

    fork
      begin
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
      end
      begin
        ring_clk = 1'b0;
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
      begin
        #(real'(watchdog_cycles) * period_ns);
        fail("watchdog: the run did not end");
        finish_run();
      end
    join_none

    start_run();

    // Each run is a process of its own, because Verilator compiles a process with the tasks that it
    // calls inlined, and one process that held every run took most of the bench's build time.
    case (test_name)
      "workload", "one_beam":
        fork
          run_full_load(test_name == "workload" ? "full_load" : "one_beam", test_name == "workload" ? 4'hF : 4'h1);
        join
      "idle":
        fork
          run_idle();
        join
      "mbist":
        fork
          run_mbist();
        join
      "mbist_traffic":
        fork
          run_mbist_traffic();
        join
      "ring":
        fork
          run_ring();
        join
      "edges":
        fork
          run_edges();
        join
      "errors":
        fork
          run_errors();
        join
      "backpressure":
        fork
          run_backpressure();
        join
      "resets", "reset_phases":
        fork
          run_resets(test_name == "resets");
        join
      default: fail({"unknown test ", test_name});
    endcase
    if (expected_pending() != 0)
      fail($sformatf("%0d expected results never arrived", expected_pending()));
    finish_run();
  end

endmodule
