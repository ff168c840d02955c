// Memory BIST controller that starts the four partition engines and gathers their results.
module bist_controller (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       mbist_mode,        // synchronized test_mbist_enable
  input  logic       test_mbist_start,
  input  logic       processing_idle,   // no beam busy or pending, no write in flight

  input  logic [3:0] mbist_done,
  input  logic [3:0] mbist_fail,
  output logic       mbist_start,
  output logic       bist_active,
  output logic       bist_running,

  output logic       test_mbist_done,
  output logic       test_mbist_fail
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;    // beams finish their ensembles first
  localparam logic [2:0] RAISE = 3'd2;   // enables up, engines not yet started
  localparam logic [2:0] SETTLE = 3'd3;  // engines clear their previous done
  localparam logic [2:0] RUN = 3'd4;

  localparam logic [2:0] WAIT_CYCLES = 3'd4;

  // START SYNCHRONIZER
  // It runs through a core reset, so from the first edge after the release on
  // it shows the port as sampled two edges earlier.
  logic start_synchronized;
  logic start_previous;

  port_synchronizer u_start_synchronizer (
    .clock    (clock),
    .data_in  (test_mbist_start),
    .data_out (start_synchronized)
  );

  // PARTITION RESULT REGISTERS
  logic [3:0] done_registered;
  logic [3:0] fail_registered;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done_registered <= 4'd0;
      fail_registered <= 4'd0;
    end else begin
      done_registered <= mbist_done;
      fail_registered <= mbist_fail;
    end
  end

  // SEQUENCE
  logic [2:0] state;
  logic [2:0] wait_count;
  logic       start_request;

  assign start_request = start_synchronized && !start_previous && mbist_mode;

  // The core reset ends at the second edge after rst_n rises. The first edge
  // after the release loads start_synchronized with the port as sampled at
  // that second edge, so the previous level reads high through the reset and
  // at the first two edges after it, while start_synchronized still shows
  // samples taken at or before the edge that ended the reset. A start that was
  // high at that edge therefore starts no test, and one that rises after it
  // does.
  logic released;  // low through a core reset and at the first edge after it

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      released <= 1'b0;
      start_previous <= 1'b1;
    end else begin
      released <= 1'b1;
      start_previous <= start_synchronized || !released;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      wait_count <= 3'd0;
      mbist_start <= 1'b0;
      test_mbist_done <= 1'b0;
      test_mbist_fail <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= processing_idle ? RAISE : WAIT;
            wait_count <= WAIT_CYCLES;
            test_mbist_done <= 1'b0;
            test_mbist_fail <= 1'b0;
          end
        end
        WAIT: begin
          if (!mbist_mode) begin
            state <= IDLE;
          end else if (processing_idle) begin
            state <= RAISE;
          end
        end
        RAISE: begin
          if (wait_count == 3'd0) begin
            state <= SETTLE;
            wait_count <= WAIT_CYCLES;
            mbist_start <= 1'b1;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        SETTLE: begin
          if (wait_count == 3'd0) begin
            state <= RUN;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        default: begin
          if (done_registered == 4'hF) begin
            state <= IDLE;
            test_mbist_done <= 1'b1;
            test_mbist_fail <= fail_registered != 4'd0;
          end
        end
      endcase
    end
  end

  assign bist_active = state != IDLE;
  assign bist_running = state != IDLE && state != WAIT;

endmodule
