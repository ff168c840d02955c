// Register ring node in the ring_clk domain with the ring side of both crossings.
module ring_node (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            core_reset_n,          // synchronized core reset, core domain
  input  logic            test_scan_enable,

  input  logic [7:0]      ring_in,
  output logic [7:0]      ring_out,

  // Write crossing toward the core
  output logic            write_request,
  output logic            write_target,          // 0 beam enable, 1 threshold
  output logic [16:0]     write_value,
  input  logic            write_acknowledge,

  // Status crossing from the core
  input  logic            snapshot_request,
  output logic            snapshot_acknowledge,
  input  logic [3:0]      snapshot_beam_enable,
  input  logic [16:0]     snapshot_threshold,
  input  logic [7:0]      snapshot_status,
  input  logic [3:0]      snapshot_active_mask,
  input  logic [15:0]     snapshot_ensemble_count,
  input  logic [3:0][7:0] snapshot_error_count,
  input  logic [3:0][7:0] snapshot_drop_count,
  input  logic [2:0]      snapshot_write_count
);

  localparam logic [4:0] NODE_ID = 5'h05;
  localparam logic [7:0] ID_VALUE = 8'hE5;

  // CORE RESET AND HANDSHAKE SYNCHRONIZERS
  logic core_up;
  logic write_acknowledge_synchronized;
  logic snapshot_request_synchronized;

  bit_synchronizer u_core_reset_synchronizer (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_reset_n),
    .data_out (core_up)
  );

  bit_synchronizer u_write_acknowledge_synchronizer (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (write_acknowledge),
    .data_out (write_acknowledge_synchronized)
  );

  bit_synchronizer u_snapshot_request_synchronizer (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_synchronized)
  );

  // PASS-THROUGH PIPELINE
  logic [7:0] in_byte;
  logic       in_present;     // in_byte holds a received byte, not the reset value
  logic [7:0] middle_byte;
  logic [7:0] out_next;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_byte <= 8'd0;
      in_present <= 1'b0;
      ring_out <= 8'd0;
    end else begin
      in_byte <= ring_in;
      in_present <= 1'b1;
      ring_out <= out_next;
    end
  end

  // FRAME TRACKING
  // After a ring reset the node waits for two consecutive bytes with bit 7
  // clear, because it may have come up in the middle of a frame.
  logic       tracking;
  logic       quiet;          // previous byte had bit 7 clear
  logic [1:0] position;       // 0 header expected, 1 address, 2 data
  logic       in_header;
  logic       in_address;
  logic       in_data;
  logic       middle_header;

  assign in_header = tracking && position == 2'd0 && in_byte[7];
  assign in_address = tracking && position == 2'd1;
  assign in_data = tracking && position == 2'd2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tracking <= 1'b0;
      quiet <= 1'b0;
      position <= 2'd0;
      middle_header <= 1'b0;
    end else begin
      middle_header <= in_header;
      if (!tracking) begin
        if (in_present) begin
          quiet <= !in_byte[7];
          tracking <= quiet && !in_byte[7];
        end
      end else if (in_header) begin
        position <= 2'd1;
      end else if (in_address) begin
        position <= 2'd2;
      end else if (in_data) begin
        position <= 2'd0;
      end
    end
  end

  // COPIES OF THE CORE REGISTERS
  logic            copies_valid;
  logic [3:0]      copy_beam_enable;
  logic [16:0]     copy_threshold;
  logic [7:0]      copy_status;
  logic [3:0]      copy_active_mask;
  logic [15:0]     copy_ensemble_count;
  logic [7:0]      latched_count_high;
  logic [3:0][7:0] copy_error_count;
  logic [3:0][7:0] copy_drop_count;
  logic [7:0]      staged_low;
  logic [7:0]      staged_middle;
  logic [7:0]      reject_count;

  // ACCESS DECISION
  // Taken with the header in middle_byte and the address in in_byte.
  logic       header_ours;
  logic       header_write;
  logic       address_writable;
  logic       address_readable;
  logic       address_local;   // held in the node, needs no valid copy
  logic       queue_room;
  logic       accept;
  logic       frame_accepted;
  logic       frame_write;
  logic [7:0] frame_address;

  assign header_ours = middle_header && middle_byte[4:0] == NODE_ID;
  assign header_write = middle_byte[6];

  always_comb begin
    address_writable = in_byte >= 8'h01 && in_byte <= 8'h04;
    address_local = in_byte == 8'h00 || in_byte == 8'h1A;
    address_readable = in_byte <= 8'h04 || in_byte == 8'h08 || in_byte == 8'h09 || (in_byte >= 8'h10 && in_byte <= 8'h1A);
  end

  always_comb begin
    if (header_write) begin
      accept = core_up && address_writable && queue_room;
    end else begin
      accept = core_up && address_readable && (copies_valid || address_local);
    end
  end

  always_comb begin
    out_next = middle_byte;
    if (header_ours) begin
      out_next[5] = accept;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_accepted <= 1'b0;
      frame_write <= 1'b0;
      frame_address <= 8'd0;
      reject_count <= 8'd0;
    end else begin
      frame_accepted <= header_ours && accept;
      frame_write <= header_write;
      if (header_ours) begin
        frame_address <= in_byte;
      end
      if (header_ours && !accept && reject_count != 8'hFF) begin
        reject_count <= reject_count + 8'd1;
      end
    end
  end

  // READ DATA
  logic       read_now;
  logic [7:0] read_value;

  assign read_now = in_data && frame_accepted && !frame_write;

  always_comb begin
    case (frame_address)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = {4'd0, copy_beam_enable};
      8'h02: read_value = copy_threshold[7:0];
      8'h03: read_value = copy_threshold[15:8];
      8'h04: read_value = {7'd0, copy_threshold[16]};
      8'h08: read_value = copy_status;
      8'h09: read_value = {4'd0, copy_active_mask};
      8'h10: read_value = copy_ensemble_count[7:0];
      8'h11: read_value = latched_count_high;
      8'h12: read_value = copy_error_count[0];
      8'h13: read_value = copy_error_count[1];
      8'h14: read_value = copy_error_count[2];
      8'h15: read_value = copy_error_count[3];
      8'h16: read_value = copy_drop_count[0];
      8'h17: read_value = copy_drop_count[1];
      8'h18: read_value = copy_drop_count[2];
      8'h19: read_value = copy_drop_count[3];
      8'h1A: read_value = reject_count;
      default: read_value = 8'd0;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      middle_byte <= 8'd0;
    end else if (read_now) begin
      middle_byte <= read_value;
    end else begin
      middle_byte <= in_byte;
    end
  end

  // WRITE QUEUE
  // Entry 0 is the payload of the crossing. It changes only while the request
  // is low, and its flops have no reset so that a reset cannot disturb it.
  logic        write_now;
  logic        push;
  logic        push_target;
  logic [16:0] push_value;
  logic        pop;
  logic [1:0]  queue_count;
  logic        second_target;
  logic [16:0] second_value;
  logic [2:0]  accepted_count;

  assign write_now = in_data && frame_accepted && frame_write;
  assign push = write_now && (frame_address == 8'h01 || frame_address == 8'h04);
  assign push_target = frame_address == 8'h04;
  assign push_value = push_target ? {in_byte[0], staged_middle, staged_low} : {13'd0, in_byte[3:0]};
  assign pop = write_request && write_acknowledge_synchronized;
  assign queue_room = queue_count != 2'd2;

  always_ff @(posedge clock) begin
    if (push && (queue_count == 2'd0 || (queue_count == 2'd1 && pop))) begin
      write_target <= push_target;
      write_value <= push_value;
    end else if (pop) begin
      write_target <= second_target;
      write_value <= second_value;
    end
    if (push && queue_count == 2'd1 && !pop) begin
      second_target <= push_target;
      second_value <= push_value;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      write_request <= 1'b0;
      accepted_count <= 3'd0;
    end else if (!core_up) begin
      queue_count <= 2'd0;
      write_request <= 1'b0;
      accepted_count <= 3'd0;
    end else begin
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
      if (pop) begin
        write_request <= 1'b0;
      end else if (!write_request && !write_acknowledge_synchronized && queue_count != 2'd0) begin
        write_request <= 1'b1;
      end
      if (push) begin
        accepted_count <= accepted_count + 3'd1;
      end
    end
  end

  // SNAPSHOT RECEIVER
  logic snapshot_armed;
  logic take;
  logic current;              // every accepted write is reflected in the snapshot

  assign take = core_up && snapshot_request_synchronized && snapshot_armed && !snapshot_acknowledge;
  assign current = snapshot_write_count == accepted_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_armed <= 1'b0;
      snapshot_acknowledge <= 1'b0;
      copies_valid <= 1'b0;
    end else begin
      if (!snapshot_request_synchronized) begin
        snapshot_armed <= 1'b1;
      end else if (take) begin
        snapshot_armed <= 1'b0;
      end
      if (!core_up || !snapshot_request_synchronized) begin
        snapshot_acknowledge <= 1'b0;
      end else if (take) begin
        snapshot_acknowledge <= 1'b1;
      end
      if (!core_up) begin
        copies_valid <= 1'b0;
      end else if (take) begin
        copies_valid <= 1'b1;
      end
    end
  end

  // WRITABLE COPY CLOCK GATES
  // The enables of these two gates read the core's write count, so the crossing list names the gates. They are
  // instantiated here rather than inferred, to keep their names through synthesis.
  logic beam_enable_load;
  logic threshold_load;
  logic beam_enable_clock;
  logic threshold_clock;

  assign beam_enable_load = (push && !push_target) || (take && current);
  assign threshold_load = (push && push_target) || (take && current);

  clock_gate u_beam_enable_gate (
    .enable      (beam_enable_load),
    .test_enable (test_scan_enable),
    .clock_in    (clock),
    .clock_out   (beam_enable_clock)
  );

  clock_gate u_threshold_gate (
    .enable      (threshold_load),
    .test_enable (test_scan_enable),
    .clock_in    (clock),
    .clock_out   (threshold_clock)
  );

  // A write updates its copy at once, and a snapshot taken before the
  // core applied that write must not bring the old value back.
  always_ff @(posedge beam_enable_clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_beam_enable <= 4'd0;
    end else if (push && !push_target) begin
      copy_beam_enable <= in_byte[3:0];
    end else begin
      copy_beam_enable <= snapshot_beam_enable;
    end
  end

  always_ff @(posedge threshold_clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_threshold <= '0;
    end else if (push && push_target) begin
      copy_threshold <= push_value;
    end else begin
      copy_threshold <= snapshot_threshold;
    end
  end

  // COPY REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_status <= 8'd0;
      copy_active_mask <= 4'd0;
      copy_ensemble_count <= 16'd0;
      latched_count_high <= 8'd0;
      copy_error_count <= '0;
      copy_drop_count <= '0;
      staged_low <= 8'd0;
      staged_middle <= 8'd0;
    end else begin
      if (take) begin
        copy_status <= snapshot_status;
        copy_active_mask <= snapshot_active_mask;
        copy_ensemble_count <= snapshot_ensemble_count;
        copy_error_count <= snapshot_error_count;
        copy_drop_count <= snapshot_drop_count;
      end


      if (!core_up) begin
        latched_count_high <= 8'd0;
      end else if (read_now && frame_address == 8'h10) begin
        latched_count_high <= copy_ensemble_count[15:8];
      end

      if (write_now && frame_address == 8'h02) begin
        staged_low <= in_byte;
      end
      if (write_now && frame_address == 8'h03) begin
        staged_middle <= in_byte;
      end
    end
  end

endmodule
