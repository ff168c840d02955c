// Top level of ESCOLAR-FE with its four beam partitions and the shared logic.
module escolar_fe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] rf_data,
  input  logic        rf_valid,
  input  logic        rf_pulse_start,
  input  logic        rf_ensemble_start,
  output logic [31:0] result_data,
  output logic        result_valid,
  input  logic        result_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        test_mode,
  input  logic        test_scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] test_scan_out,
  input  logic        test_mbist_enable,
  input  logic        test_mbist_start,
  output logic        test_mbist_done,
  output logic        test_mbist_fail
);

  // RESETS
  // Each synchronized reset also enters the other domain as data, through
  // that domain's bit synchronizer, to clear its side of the handshakes.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  logic ring_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_synchronizer u_core_reset (
    .clock       (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clock       (ring_clk),
    .test_mode   (test_mode),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  // MEMORY BIST MODE
  // The TAP sets test_mbist_enable asynchronously to clk, so every core
  // consumer and the partitions take one synchronized copy. The synchronizer
  // runs through a core reset, so the mode holds from the first edge after it.
  logic mbist_mode;
  logic bist_running;
  logic rf_hold;  // RF ignored in the mode and for a whole test

  port_synchronizer u_mbist_mode_synchronizer (
    .clock    (clk),
    .data_in  (test_mbist_enable),
    .data_out (mbist_mode)
  );

  assign rf_hold = mbist_mode || bist_running;

  // RF CAPTURE AND ACQUISITION
  logic [3:0]       beam_enable;
  logic [16:0]      threshold;
  logic [3:0]       beam_write;
  logic [3:0][15:0] beam_sample;
  logic [3:0]       beam_buffer;
  logic [3:0][2:0]  beam_pulse;
  logic [3:0][9:0]  beam_depth;
  logic [3:0]       acquire_request;
  logic [3:0]       writes_in_flight;
  logic             start_block;
  logic             start_event;
  logic             start_buffer;
  logic [3:0]       start_mask;
  logic             complete_event;
  logic             complete_buffer;
  logic [3:0]       complete_mask;
  logic             collecting;
  logic [3:0]       active_mask;
  logic             pulse_error_event;
  logic             ninth_pulse_event;
  logic             restart_event;
  logic             overrun_event;

  rf_capture u_rf_capture (
    .clock             (clk),
    .reset_n           (core_reset_n),
    .mbist_mode        (rf_hold),
    .beam_enable       (beam_enable),
    .rf_data           (rf_data),
    .rf_valid          (rf_valid),
    .rf_pulse_start    (rf_pulse_start),
    .rf_ensemble_start (rf_ensemble_start),
    .write             (beam_write),
    .write_sample      (beam_sample),
    .write_buffer      (beam_buffer),
    .write_pulse       (beam_pulse),
    .write_depth       (beam_depth),
    .acquire_request   (acquire_request),
    .writes_in_flight  (writes_in_flight),
    .start_block       (start_block),
    .start_event       (start_event),
    .start_buffer      (start_buffer),
    .start_mask        (start_mask),
    .complete_event    (complete_event),
    .complete_buffer   (complete_buffer),
    .complete_mask     (complete_mask),
    .collecting        (collecting),
    .active_mask       (active_mask),
    .pulse_error_event (pulse_error_event),
    .ninth_pulse_event (ninth_pulse_event),
    .restart_event     (restart_event),
    .overrun_event     (overrun_event)
  );

  // SEQUENCER
  logic [3:0]       beam_result_valid;
  logic [3:0][5:0]  beam_result_gate;
  logic [3:0][6:0]  beam_result_velocity;
  logic [3:0][40:0] beam_result_energy;
  logic [3:0]       beam_result_credit;
  logic             mbist_start;
  logic [3:0]       mbist_done;
  logic [3:0]       mbist_fail;
  logic [3:0]      seq_clock_enable;
  logic [3:0]      seq_memory_enable;
  logic [3:0]      seq_start;
  logic [3:0]      seq_buffer;
  logic [3:0]      seq_abort;
  logic [3:0]      seq_busy;
  logic [3:0]      seq_sweeping;
  logic [3:0]      merge_active;
  logic [3:0]      last_gate;
  logic [3:0]      beam_busy;
  logic [3:0][1:0] drop_increment;
  logic            bist_active;
  logic            processing_idle;

  ensemble_sequencer u_sequencer (
    .clock             (clk),
    .reset_n           (core_reset_n),
    .bist_active       (bist_active),
    .bist_running      (bist_running),
    .acquire_request   (acquire_request),
    .writes_in_flight  (writes_in_flight),
    .write             (beam_write),
    .start_block       (start_block),
    .start_event       (start_event),
    .start_buffer      (start_buffer),
    .start_mask        (start_mask),
    .complete_event    (complete_event),
    .complete_buffer   (complete_buffer),
    .complete_mask     (complete_mask),
    .merge_active      (merge_active),
    .credit            (beam_result_credit),
    .last_gate         (last_gate),
    .seq_busy          (seq_busy),
    .seq_sweeping      (seq_sweeping),
    .seq_clock_enable  (seq_clock_enable),
    .seq_memory_enable (seq_memory_enable),
    .seq_start         (seq_start),
    .seq_buffer        (seq_buffer),
    .seq_abort         (seq_abort),
    .beam_busy         (beam_busy),
    .processing_idle   (processing_idle),
    .drop_increment    (drop_increment)
  );

  // BEAM PARTITIONS
  beam_partition u_beam0 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .rf_write          (beam_write[0]),
    .rf_sample         (beam_sample[0]),
    .rf_buffer         (beam_buffer[0]),
    .rf_pulse          (beam_pulse[0]),
    .rf_depth          (beam_depth[0]),
    .seq_clock_enable  (seq_clock_enable[0]),
    .seq_memory_enable (seq_memory_enable[0]),
    .seq_start         (seq_start[0]),
    .seq_buffer        (seq_buffer[0]),
    .seq_abort         (seq_abort[0]),
    .seq_busy          (seq_busy[0]),
    .seq_sweeping      (seq_sweeping[0]),
    .result_valid      (beam_result_valid[0]),
    .result_gate       (beam_result_gate[0]),
    .result_velocity   (beam_result_velocity[0]),
    .result_energy     (beam_result_energy[0]),
    .result_credit     (beam_result_credit[0]),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done[0]),
    .mbist_fail        (mbist_fail[0]),
    .test_mode         (test_mode),
    .test_scan_enable  (test_scan_enable),
    .test_mbist_enable (mbist_mode),
    .test_scan_in      (test_scan_in[1:0]),
    .test_scan_out     (test_scan_out[1:0])
  );

  beam_partition u_beam1 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .rf_write          (beam_write[1]),
    .rf_sample         (beam_sample[1]),
    .rf_buffer         (beam_buffer[1]),
    .rf_pulse          (beam_pulse[1]),
    .rf_depth          (beam_depth[1]),
    .seq_clock_enable  (seq_clock_enable[1]),
    .seq_memory_enable (seq_memory_enable[1]),
    .seq_start         (seq_start[1]),
    .seq_buffer        (seq_buffer[1]),
    .seq_abort         (seq_abort[1]),
    .seq_busy          (seq_busy[1]),
    .seq_sweeping      (seq_sweeping[1]),
    .result_valid      (beam_result_valid[1]),
    .result_gate       (beam_result_gate[1]),
    .result_velocity   (beam_result_velocity[1]),
    .result_energy     (beam_result_energy[1]),
    .result_credit     (beam_result_credit[1]),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done[1]),
    .mbist_fail        (mbist_fail[1]),
    .test_mode         (test_mode),
    .test_scan_enable  (test_scan_enable),
    .test_mbist_enable (mbist_mode),
    .test_scan_in      (test_scan_in[3:2]),
    .test_scan_out     (test_scan_out[3:2])
  );

  beam_partition u_beam2 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .rf_write          (beam_write[2]),
    .rf_sample         (beam_sample[2]),
    .rf_buffer         (beam_buffer[2]),
    .rf_pulse          (beam_pulse[2]),
    .rf_depth          (beam_depth[2]),
    .seq_clock_enable  (seq_clock_enable[2]),
    .seq_memory_enable (seq_memory_enable[2]),
    .seq_start         (seq_start[2]),
    .seq_buffer        (seq_buffer[2]),
    .seq_abort         (seq_abort[2]),
    .seq_busy          (seq_busy[2]),
    .seq_sweeping      (seq_sweeping[2]),
    .result_valid      (beam_result_valid[2]),
    .result_gate       (beam_result_gate[2]),
    .result_velocity   (beam_result_velocity[2]),
    .result_energy     (beam_result_energy[2]),
    .result_credit     (beam_result_credit[2]),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done[2]),
    .mbist_fail        (mbist_fail[2]),
    .test_mode         (test_mode),
    .test_scan_enable  (test_scan_enable),
    .test_mbist_enable (mbist_mode),
    .test_scan_in      (test_scan_in[5:4]),
    .test_scan_out     (test_scan_out[5:4])
  );

  beam_partition u_beam3 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .rf_write          (beam_write[3]),
    .rf_sample         (beam_sample[3]),
    .rf_buffer         (beam_buffer[3]),
    .rf_pulse          (beam_pulse[3]),
    .rf_depth          (beam_depth[3]),
    .seq_clock_enable  (seq_clock_enable[3]),
    .seq_memory_enable (seq_memory_enable[3]),
    .seq_start         (seq_start[3]),
    .seq_buffer        (seq_buffer[3]),
    .seq_abort         (seq_abort[3]),
    .seq_busy          (seq_busy[3]),
    .seq_sweeping      (seq_sweeping[3]),
    .result_valid      (beam_result_valid[3]),
    .result_gate       (beam_result_gate[3]),
    .result_velocity   (beam_result_velocity[3]),
    .result_energy     (beam_result_energy[3]),
    .result_credit     (beam_result_credit[3]),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done[3]),
    .mbist_fail        (mbist_fail[3]),
    .test_mode         (test_mode),
    .test_scan_enable  (test_scan_enable),
    .test_mbist_enable (mbist_mode),
    .test_scan_in      (test_scan_in[7:6]),
    .test_scan_out     (test_scan_out[7:6])
  );

  assign test_scan_out[10:8] = 3'd0;

  // RESULT MERGE, LOG POWER AND OUTPUT
  logic        merge_valid;
  logic        merge_ready;
  logic [1:0]  merge_beam;
  logic [5:0]  merge_gate;
  logic [6:0]  merge_velocity;
  logic [40:0] merge_energy;
  logic        power_valid;
  logic        power_ready;
  logic [31:0] power_word;

  result_merge u_result_merge (
    .clock           (clk),
    .reset_n         (core_reset_n),
    .result_valid    (beam_result_valid),
    .result_gate     (beam_result_gate),
    .result_velocity (beam_result_velocity),
    .result_energy   (beam_result_energy),
    .result_credit   (beam_result_credit),
    .merge_active    (merge_active),
    .last_gate       (last_gate),
    .out_valid       (merge_valid),
    .out_ready       (merge_ready),
    .out_beam        (merge_beam),
    .out_gate        (merge_gate),
    .out_velocity    (merge_velocity),
    .out_energy      (merge_energy)
  );

  log_power u_log_power (
    .clock       (clk),
    .reset_n     (core_reset_n),
    .threshold   (threshold),
    .in_valid    (merge_valid),
    .in_ready    (merge_ready),
    .in_beam     (merge_beam),
    .in_gate     (merge_gate),
    .in_velocity (merge_velocity),
    .in_energy   (merge_energy),
    .out_valid   (power_valid),
    .out_ready   (power_ready),
    .out_word    (power_word)
  );

  output_skid u_output_skid (
    .clock        (clk),
    .reset_n      (core_reset_n),
    .in_valid     (power_valid),
    .in_ready     (power_ready),
    .in_word      (power_word),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready)
  );

  // MEMORY BIST
  bist_controller u_bist_controller (
    .clock             (clk),
    .reset_n           (core_reset_n),
    .mbist_mode        (mbist_mode),
    .test_mbist_start  (test_mbist_start),
    .processing_idle   (processing_idle),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_start       (mbist_start),
    .bist_active       (bist_active),
    .bist_running      (bist_running),
    .test_mbist_done   (test_mbist_done),
    .test_mbist_fail   (test_mbist_fail)
  );

  // REGISTERS AND RING
  logic            write_request;
  logic            write_target;
  logic [16:0]     write_value;
  logic            write_acknowledge;
  logic            snapshot_request;
  logic            snapshot_acknowledge;
  logic [3:0]      snapshot_beam_enable;
  logic [16:0]     snapshot_threshold;
  logic [7:0]      snapshot_status;
  logic [3:0]      snapshot_active_mask;
  logic [15:0]     snapshot_ensemble_count;
  logic [3:0][7:0] snapshot_error_count;
  logic [3:0][7:0] snapshot_drop_count;
  logic [2:0]      snapshot_write_count;

  register_file u_register_file (
    .clock                   (clk),
    .reset_n                 (core_reset_n),
    .ring_reset_n            (ring_reset_n),
    .write_request           (write_request),
    .write_target            (write_target),
    .write_value             (write_value),
    .write_acknowledge       (write_acknowledge),
    .snapshot_request        (snapshot_request),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .snapshot_beam_enable    (snapshot_beam_enable),
    .snapshot_threshold      (snapshot_threshold),
    .snapshot_status         (snapshot_status),
    .snapshot_active_mask    (snapshot_active_mask),
    .snapshot_ensemble_count (snapshot_ensemble_count),
    .snapshot_error_count    (snapshot_error_count),
    .snapshot_drop_count     (snapshot_drop_count),
    .snapshot_write_count    (snapshot_write_count),
    .ensemble_event          (complete_event),
    .pulse_error_event       (pulse_error_event),
    .ninth_pulse_event       (ninth_pulse_event),
    .restart_event           (restart_event),
    .overrun_event           (overrun_event),
    .drop_increment          (drop_increment),
    .beam_busy               (beam_busy),
    .collecting              (collecting),
    .bist_active             (bist_active),
    .bist_done               (test_mbist_done),
    .bist_fail               (test_mbist_fail),
    .active_mask             (active_mask),
    .beam_enable             (beam_enable),
    .threshold               (threshold)
  );

  ring_node u_ring_node (
    .clock                   (ring_clk),
    .reset_n                 (ring_reset_n),
    .core_reset_n            (core_reset_n),
    .test_scan_enable        (test_scan_enable),
    .ring_in                 (ring_in),
    .ring_out                (ring_out),
    .write_request           (write_request),
    .write_target            (write_target),
    .write_value             (write_value),
    .write_acknowledge       (write_acknowledge),
    .snapshot_request        (snapshot_request),
    .snapshot_acknowledge    (snapshot_acknowledge),
    .snapshot_beam_enable    (snapshot_beam_enable),
    .snapshot_threshold      (snapshot_threshold),
    .snapshot_status         (snapshot_status),
    .snapshot_active_mask    (snapshot_active_mask),
    .snapshot_ensemble_count (snapshot_ensemble_count),
    .snapshot_error_count    (snapshot_error_count),
    .snapshot_drop_count     (snapshot_drop_count),
    .snapshot_write_count    (snapshot_write_count)
  );

  // ASSERTIONS
  for (genvar beam = 0; beam < 4; beam++) begin : g_check
    write_after_enable : assert property (@(posedge clk) disable iff (!core_reset_n) !beam_write[beam] || ($past(seq_clock_enable[beam], 1) && $past(seq_clock_enable[beam], 2)));
  end

endmodule
