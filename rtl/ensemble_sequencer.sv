// Per-beam ensemble sequencer with start, pending start, abort, drop and the clock and memory enables.
module ensemble_sequencer (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            bist_active,
  input  logic            bist_running,

  input  logic [3:0]      acquire_request,
  input  logic [3:0]      writes_in_flight,
  input  logic [3:0]      write,
  input  logic            start_block,
  input  logic            start_event,
  input  logic            start_buffer,
  input  logic [3:0]      start_mask,
  input  logic            complete_event,
  input  logic            complete_buffer,
  input  logic [3:0]      complete_mask,

  input  logic [3:0]      merge_active,
  input  logic [3:0]      credit,
  input  logic [3:0]      last_gate,

  input  logic [3:0]      seq_busy,
  input  logic [3:0]      seq_sweeping,
  output logic [3:0]      seq_clock_enable,
  output logic [3:0]      seq_memory_enable,
  output logic [3:0]      seq_start,
  output logic [3:0]      seq_buffer,
  output logic [3:0]      seq_abort,

  output logic [3:0]      beam_busy,
  output logic            processing_idle,
  output logic [3:0][1:0] drop_increment
);

  localparam logic [3:0] LINGER_CYCLES = 4'd15;  // covers a partition's write drain and credit intake

  // PARTITION STATE REGISTERS
  logic [3:0] busy_registered;
  logic [3:0] sweeping_registered;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy_registered <= 4'd0;
      sweeping_registered <= 4'd0;
    end else begin
      busy_registered <= seq_busy;
      sweeping_registered <= seq_sweeping;
    end
  end

  // BEAM STATE
  logic [3:0]      started;         // start issued, partition busy not yet seen
  logic [3:0]      sweep_buffer;
  logic [3:0]      pending;
  logic [3:0]      pending_buffer;
  logic [3:0]      abort_sent;
  logic [3:0]      last_gate_seen;
  logic [3:0]      busy_previous;
  logic [3:0][3:0] linger;

  logic [3:0] busy_view;
  logic [3:0] sweeping_view;
  logic [3:0] reuse;
  logic [3:0] abort_now;
  logic [3:0] drop_pending;
  logic [3:0] completes;
  logic [3:0] replace_pending;
  logic [3:0] issue;
  logic [3:0] busy_fall;
  logic [3:0] abort_taken;
  logic [3:0] hold_enable;

  always_comb begin
    for (int beam = 0; beam < 4; beam++) begin
      busy_view[beam] = started[beam] || busy_registered[beam];
      sweeping_view[beam] = started[beam] || sweeping_registered[beam];
      reuse[beam] = start_event && start_mask[beam];
      abort_now[beam] = reuse[beam] && sweeping_view[beam] && (sweep_buffer[beam] == start_buffer) && !abort_sent[beam];
      drop_pending[beam] = reuse[beam] && pending[beam] && (pending_buffer[beam] == start_buffer);
      completes[beam] = complete_event && complete_mask[beam];
      issue[beam] = pending[beam] && !drop_pending[beam] && !busy_view[beam] && !start_block && !start_event && !bist_running;
      replace_pending[beam] = completes[beam] && pending[beam] && !issue[beam];
      busy_fall[beam] = busy_previous[beam] && !busy_view[beam];
      abort_taken[beam] = busy_fall[beam] && abort_sent[beam] && !last_gate_seen[beam];
      drop_increment[beam] = {1'b0, abort_taken[beam]} + {1'b0, replace_pending[beam] || drop_pending[beam]};
      hold_enable[beam] = acquire_request[beam] || writes_in_flight[beam] || pending[beam] || busy_view[beam] || merge_active[beam] || (linger[beam] != 4'd0) || bist_active;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      started <= 4'd0;
      sweep_buffer <= 4'd0;
      pending <= 4'd0;
      pending_buffer <= 4'd0;
      abort_sent <= 4'd0;
      last_gate_seen <= 4'd0;
      busy_previous <= 4'd0;
      linger <= '0;
      seq_start <= 4'd0;
      seq_buffer <= 4'd0;
      seq_abort <= 4'd0;
      // Partition clocks run during a core reset, so that every register
      // behind a root gate also sees the reset on a clock edge.
      seq_clock_enable <= 4'hF;
      seq_memory_enable <= 4'd0;
    end else begin
      for (int beam = 0; beam < 4; beam++) begin
        seq_start[beam] <= issue[beam];
        seq_abort[beam] <= abort_now[beam];
        busy_previous[beam] <= busy_view[beam];
        seq_clock_enable[beam] <= hold_enable[beam];
        seq_memory_enable[beam] <= hold_enable[beam];

        // Start and abort
        if (issue[beam]) begin
          started[beam] <= 1'b1;
          sweep_buffer[beam] <= pending_buffer[beam];
          seq_buffer[beam] <= pending_buffer[beam];
        end else if (busy_registered[beam]) begin
          started[beam] <= 1'b0;
        end

        if (issue[beam] || busy_fall[beam]) begin
          abort_sent[beam] <= 1'b0;
        end else if (abort_now[beam]) begin
          abort_sent[beam] <= 1'b1;
        end

        if (issue[beam]) begin
          last_gate_seen[beam] <= 1'b0;
        end else if (last_gate[beam]) begin
          last_gate_seen[beam] <= 1'b1;
        end

        // Pending start
        if (completes[beam]) begin
          pending[beam] <= 1'b1;
          pending_buffer[beam] <= complete_buffer;
        end else if (issue[beam] || drop_pending[beam]) begin
          pending[beam] <= 1'b0;
        end

        // Enable hold after the last command or credit
        if (write[beam] || credit[beam] || seq_start[beam] || seq_abort[beam]) begin
          linger[beam] <= LINGER_CYCLES;
        end else if (linger[beam] != 4'd0) begin
          linger[beam] <= linger[beam] - 4'd1;
        end
      end
    end
  end

  assign beam_busy = busy_view;

  // A memory BIST waits for this, so that it never writes a bank or peak
  // memory that holds an ensemble in flight, in a sweep, in readout or
  // pending. The linger counts cover the partitions' write drain.
  assign processing_idle = busy_view == 4'd0 && pending == 4'd0 && writes_in_flight == 4'd0 && linger == '0;

  // ASSERTIONS
  for (genvar beam = 0; beam < 4; beam++) begin : g_check
    start_while_idle : assert property (@(posedge clock) disable iff (!reset_n) !issue[beam] || (!busy_view[beam] && !busy_registered[beam]));
    start_needs_enable : assert property (@(posedge clock) disable iff (!reset_n) !seq_start[beam] || ($past(seq_clock_enable[beam], 1) && $past(seq_clock_enable[beam], 2)));
    abort_after_start : assert property (@(posedge clock) disable iff (!reset_n) !seq_abort[beam] || (!seq_start[beam] && !$past(seq_start[beam])));
  end

endmodule
