module ring_node
  import cfg_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         scan_en,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  output logic         request,
  output logic [1:0]   request_command,
  output logic [5:0]   request_address,
  output logic [255:0] request_word,
  input  logic         acknowledge,
  input  logic         response_refused,
  input  logic [5:0]   response_status,
  input  logic [7:0]   response_dropped_headers,
  input  logic [7:0]   response_dropped_constituents,
  input  logic [7:0]   response_ignored_boundaries,
  input  logic [255:0] response_word,
  output logic [695:0] shadow_conv,
  output logic [231:0] shadow_head4,
  output logic [28:0]  shadow_head5,
  output logic [127:0] shadow_thresholds,
  output logic [11:0]  shadow_feat_shift
);

  logic [2:0]  frame_byte;
  logic        frame_here;
  logic        frame_read;
  logic        frame_write;
  logic [15:0] frame_address;
  logic        command_byte;
  logic        high_byte;
  logic        low_byte;
  logic        payload_byte;
  logic        register_read;
  logic        register_write;
  logic        write_wait;
  logic        write_commit;
  logic [7:0]  write_data;

  logic        control_page;
  logic        buffer_hit;
  logic        control_hit;
  logic        address_hit;
  logic        command_hit;
  logic        held_hit;
  logic        shadow_hit;
  logic        arm_in_flight;
  logic        swap_seen;
  logic        locked;
  logic        reject;
  logic        accept;
  logic        command_valid;
  logic        command_write;
  logic        arm_refused;
  logic        issue;
  logic        ring_refusal;
  logic        command_rejected;

  logic        acknowledge_sync;
  logic        launch;
  logic        capture;
  logic        command_capture;
  logic        command_waiting;
  logic        in_flight;
  logic [1:0]  command_code;
  logic        refused;
  logic        status_valid;
  logic [5:0]  core_status;
  logic [7:0]  dropped_headers;
  logic [7:0]  dropped_constituents;
  logic [7:0]  ignored_boundaries;
  logic [7:0]  rejected_writes;
  logic        copy_clk;
  logic        buffer_write;
  logic        buffer_load;
  logic        shadow_write;
  logic        clear_marks;
  logic        all_written;

  logic [7:0]  ring_status;
  logic [7:0]  control_data;
  logic [7:0]  buffer_data;
  logic [7:0]  shadow_data;
  logic [7:0]  read_data;

  // frame position
  assign command_byte = !ring_in_frame && frame_byte == 3'd1;
  assign high_byte = !ring_in_frame && frame_byte == 3'd2;
  assign low_byte = !ring_in_frame && frame_byte == 3'd3;
  assign payload_byte = !ring_in_frame && frame_byte == 3'd4;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_byte <= 3'd0;
    end else if (ring_in_frame) begin
      frame_byte <= 3'd1;
    end else if (payload_byte) begin
      frame_byte <= 3'd0;
    end else if (frame_byte != 3'd0) begin
      frame_byte <= frame_byte + 3'd1;
    end
  end

  // frame header
  always_ff @(posedge ring_clk) begin
    if (ring_in_frame) begin
      frame_here <= ring_in_data == 8'd0;
    end
    if (command_byte) begin
      frame_read <= frame_here && ring_in_data == 8'h01;
      frame_write <= frame_here && ring_in_data == 8'h02;
    end
    if (high_byte) begin
      frame_address[15:8] <= ring_in_data;
    end
    if (low_byte) begin
      frame_address[7:0] <= ring_in_data;
    end
  end

  assign register_read = payload_byte && frame_read;
  assign register_write = payload_byte && frame_write;

  // a write commits two edges after its payload byte, and not at all if the ring
  // reset has acted by then, because the reset takes two edges to follow its pin
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      write_wait <= 1'b0;
      write_commit <= 1'b0;
    end else begin
      write_wait <= register_write;
      write_commit <= write_wait;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (register_write) begin
      write_data <= ring_in_data;
    end
  end

  // byte path
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= ring_in_frame;
      if (ring_in_frame) begin
        ring_out_data <= ring_in_data - 8'd1;
      end else if (register_read) begin
        ring_out_data <= read_data;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // register decode
  assign control_page = frame_address[15:6] == 10'd0;
  assign buffer_hit = control_page && !frame_address[5];
  assign control_hit = control_page && frame_address[5:3] == 3'b100;
  assign address_hit = control_hit && frame_address[2:0] == 3'd0;
  assign command_hit = control_hit && frame_address[2:0] == 3'd1;
  assign held_hit = buffer_hit || address_hit || command_hit;

  // lock
  assign arm_in_flight = in_flight && command_code == COMMAND_ARM;
  assign swap_seen = core_status[STATUS_PENDING] || core_status[STATUS_RUNNING];
  assign locked = !status_valid || arm_in_flight || swap_seen;
  assign reject = write_commit && (((held_hit || shadow_hit) && locked) || (held_hit && in_flight));
  assign accept = write_commit && !ring_rst && !reject;

  // commands
  assign command_valid = write_data[7:2] == 6'd0 && write_data[1:0] != COMMAND_STATUS;
  assign command_write = accept && command_hit && command_valid;
  assign arm_refused = write_data[1:0] == COMMAND_ARM && core_status[STATUS_CORE_RESET] && !all_written;
  assign issue = command_write && !arm_refused;
  assign ring_refusal = command_write && arm_refused;
  assign command_rejected = reject && command_hit;

  always_ff @(posedge ring_clk) begin
    if (issue) begin
      command_code <= write_data[1:0];
    end
    if (accept && address_hit) begin
      request_address <= write_data[5:0];
    end
    if (launch) begin
      request_command <= command_waiting ? command_code : COMMAND_STATUS;
    end
  end

  // handshake
  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign launch = !request && !acknowledge_sync;
  assign capture = request && acknowledge_sync;
  assign command_capture = capture && request_command != COMMAND_STATUS;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      command_waiting <= 1'b0;
      in_flight <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (capture) begin
        request <= 1'b0;
      end
      if (issue) begin
        command_waiting <= 1'b1;
      end else if (launch) begin
        command_waiting <= 1'b0;
      end
      if (issue) begin
        in_flight <= 1'b1;
      end else if (command_capture) begin
        in_flight <= 1'b0;
      end
      if (capture) begin
        status_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      refused <= 1'b0;
    end else if (issue) begin
      refused <= 1'b0;
    end else if (ring_refusal || command_rejected) begin
      refused <= 1'b1;
    end else if (command_capture) begin
      refused <= response_refused;
    end
  end

  // core status copy
  clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (ring_rst || capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (ring_rst) begin
      core_status <= 6'd0;
      dropped_headers <= 8'd0;
      dropped_constituents <= 8'd0;
      ignored_boundaries <= 8'd0;
    end else begin
      core_status <= response_status;
      dropped_headers <= response_dropped_headers;
      dropped_constituents <= response_dropped_constituents;
      ignored_boundaries <= response_ignored_boundaries;
    end
  end

  // rejected writes
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      rejected_writes <= 8'd0;
    end else if (reject && rejected_writes != 8'hff) begin
      rejected_writes <= rejected_writes + 8'd1;
    end
  end

  // buffer and parameter registers
  assign buffer_write = accept && buffer_hit;
  assign buffer_load = command_capture && request_command == COMMAND_READ && !response_refused;
  assign shadow_write = accept && shadow_hit;
  assign clear_marks = capture && response_status[STATUS_CORE_RESET] && !core_status[STATUS_CORE_RESET];

  ring_buffer u_buffer (
    .ring_clk   (ring_clk),
    .scan_en    (scan_en),
    .index      (frame_address[4:0]),
    .write      (buffer_write),
    .write_data (write_data),
    .load       (buffer_load),
    .load_word  (response_word),
    .read_data  (buffer_data),
    .word       (request_word)
  );

  ring_shadow u_shadow (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .scan_en           (scan_en),
    .address           (frame_address),
    .write             (shadow_write),
    .write_data        (write_data),
    .clear_marks       (clear_marks),
    .hit               (shadow_hit),
    .read_data         (shadow_data),
    .all_written       (all_written),
    .shadow_conv       (shadow_conv),
    .shadow_head4      (shadow_head4),
    .shadow_head5      (shadow_head5),
    .shadow_thresholds (shadow_thresholds),
    .shadow_feat_shift (shadow_feat_shift)
  );

  // read data
  assign ring_status = {3'b000, status_valid, all_written, locked, refused, in_flight};

  always_comb begin
    case (frame_address[2:0])
      3'd0: control_data = {2'b00, request_address};
      3'd2: control_data = ring_status;
      3'd3: control_data = {2'b00, core_status};
      3'd4: control_data = dropped_headers;
      3'd5: control_data = dropped_constituents;
      3'd6: control_data = ignored_boundaries;
      3'd7: control_data = rejected_writes;
      default: control_data = 8'd0;
    endcase
  end

  assign read_data = shadow_data | (buffer_hit ? buffer_data : 8'd0) | (control_hit ? control_data : 8'd0);

endmodule
