module cfg_core
  import cfg_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         ring_rst_n,
  input  logic         request,
  input  logic [1:0]   request_command,
  input  logic [5:0]   request_address,
  input  logic [255:0] request_word,
  output logic         acknowledge,
  output logic         response_refused,
  output logic [5:0]   response_status,
  output logic [7:0]   response_dropped_headers,
  output logic [7:0]   response_dropped_constituents,
  output logic [7:0]   response_ignored_boundaries,
  output logic [255:0] response_word,
  input  logic         ctl_run_boundary,
  input  logic [7:0]   drop_headers,
  input  logic [7:0]   drop_constituents,
  input  logic         token_done,
  output logic         swap,
  output logic         cur_set,
  output logic         swap_pending,
  output logic         swap_running,
  output logic         sram_en,
  output logic         sram_we,
  output logic [5:0]   sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata
);

  logic        request_sync;
  logic        ring_running;
  logic [3:0]  settle_count;
  logic        settled;

  logic        step_respond;
  logic        write_done;
  logic        read_done;
  logic        busy;
  logic        start;
  logic        sram_free;
  logic        write_start;
  logic        read_start;
  logic        arm_start;
  logic        sram_write;
  logic        respond;
  logic        word_clk;
  logic        response_clk;

  logic        boundary_sample;
  logic        boundary_last;
  logic        boundary;
  logic        swap_start;
  logic        reset_seen;
  logic        set_valid;
  logic [7:0]  ignored_boundaries;
  logic [63:0] written;
  logic        all_written;
  logic        marks_clk;
  logic [5:0]  status;

  // synchronizers
  sync_2ff u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  sync_2ff u_ring_reset_sync (
    .clk      (core_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_running)
  );

  // no request is executed in the first 16 cycles after a core reset, so that
  // the ring has taken a response acknowledged just before the reset, or never will
  assign settled = &settle_count;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // request decode
  assign busy = step_respond || sram_en || write_done || read_done;
  assign start = request_sync && !acknowledge && !busy && settled && ring_running;
  assign sram_free = !swap_pending && !swap_running;
  assign write_start = start && request_command == COMMAND_WRITE && sram_free;
  assign read_start = start && request_command == COMMAND_READ && sram_free;
  assign arm_start = start && request_command == COMMAND_ARM && sram_free && all_written;
  assign sram_write = sram_en && sram_we;
  assign respond = step_respond || write_done || read_done;

  // execution
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      step_respond <= 1'b0;
      sram_en <= 1'b0;
      sram_we <= 1'b0;
      write_done <= 1'b0;
      read_done <= 1'b0;
    end else begin
      step_respond <= start && !write_start && !read_start;
      sram_en <= write_start || read_start;
      sram_we <= write_start;
      write_done <= sram_write;
      read_done <= sram_en && !sram_we;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      response_refused <= request_command != COMMAND_STATUS && !write_start && !read_start && !arm_start;
    end
    if (write_start || read_start) begin
      sram_addr <= request_address;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
    end else if (respond) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // write and read word
  clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (write_start || read_done),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (read_done) begin
      response_word <= sram_rdata;
    end else begin
      response_word <= request_word;
    end
  end

  assign sram_wdata = response_word;

  // response
  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_status <= status;
    response_dropped_headers <= drop_headers;
    response_dropped_constituents <= drop_constituents;
    response_ignored_boundaries <= ignored_boundaries;
  end

  // run boundary
  always_ff @(posedge core_clk) begin
    boundary_sample <= ctl_run_boundary;
  end

  // held high in reset, so that a level already high when the reset ends is no boundary
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      boundary_last <= 1'b1;
    end else begin
      boundary_last <= boundary_sample;
    end
  end

  assign boundary = boundary_sample && !boundary_last;
  assign swap_start = boundary && swap_pending && !swap_running;

  // parameter sets
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      swap <= 1'b0;
      cur_set <= 1'b0;
      swap_running <= 1'b0;
      reset_seen <= 1'b1;
      set_valid <= 1'b0;
    end else begin
      swap <= swap_start;
      if (swap_start) begin
        cur_set <= !cur_set;
        reset_seen <= 1'b0;
      end
      if (swap_start) begin
        swap_running <= 1'b1;
      end else if (token_done) begin
        swap_running <= 1'b0;
      end
      if (token_done) begin
        set_valid <= 1'b1;
      end
    end
  end

  // a ring reset withdraws the armed set
  always_ff @(posedge core_clk) begin
    if (core_rst || !ring_running) begin
      swap_pending <= 1'b0;
    end else if (swap_start) begin
      swap_pending <= 1'b0;
    end else if (arm_start) begin
      swap_pending <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ignored_boundaries <= 8'd0;
    end else if (boundary && !swap_start && ignored_boundaries != 8'hff) begin
      ignored_boundaries <= ignored_boundaries + 8'd1;
    end
  end

  // shadow bank marks
  clock_gate u_marks_gate (
    .clk         (core_clk),
    .enable      (core_rst || swap_start || sram_write),
    .test_enable (scan_en),
    .gated_clk   (marks_clk)
  );

  always_ff @(posedge marks_clk) begin
    if (core_rst || swap_start) begin
      written <= 64'd0;
    end else begin
      written <= written | (64'd1 << sram_addr);
    end
  end

  assign all_written = &written;

  // core status
  assign status[STATUS_CORE_RESET] = reset_seen;
  assign status[STATUS_PENDING] = swap_pending;
  assign status[STATUS_RUNNING] = swap_running;
  assign status[STATUS_CURRENT_SET] = cur_set;
  assign status[STATUS_SET_VALID] = set_valid;
  assign status[STATUS_WORDS_WRITTEN] = all_written;

endmodule
