`timescale 1ns / 1ps

module tag_top_tb;

  import tag_pkg::*;

  localparam int RING_DEPTH = 1 << 15;
  localparam int CORE_DEPTH = 1 << 14;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int DECISION_DEPTH = 1 << 13;
  localparam int PAIRING_WINDOW = 8;
  localparam int ERROR_LIMIT = 12;

  // program operations, as written by model/make_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_LABEL = 8'h01;
  localparam logic [7:0] OP_CONFIG = 8'h02;
  localparam logic [7:0] OP_FRAME = 8'h10;
  localparam logic [7:0] OP_POLL = 8'h11;
  localparam logic [7:0] OP_EITHER = 8'h12;
  localparam logic [7:0] OP_BYTE = 8'h13;
  localparam logic [7:0] OP_IDLE = 8'h14;
  localparam logic [7:0] OP_RESET = 8'h15;
  localparam logic [7:0] OP_MARK = 8'h16;
  localparam logic [7:0] OP_WAIT = 8'h17;
  localparam logic [7:0] OP_SEGMENT = 8'h20;
  localparam logic [7:0] OP_CORE_IDLE = 8'h21;
  localparam logic [7:0] OP_CORE_WAIT = 8'h22;
  localparam logic [7:0] OP_CORE_MARK = 8'h23;

  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_ZERO = 1;
  localparam int EXPECT_BYTE = 2;
  localparam int EXPECT_READ = 3;

  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic jet_valid;
  logic [43:0] jet_data;
  logic dec_valid;
  logic [15:0] dec_word;
  logic ctl_run_boundary;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  tag_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .jet_valid        (jet_valid),
    .jet_data         (jet_data),
    .dec_valid        (dec_valid),
    .dec_word         (dec_word),
    .ctl_run_boundary (ctl_run_boundary),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  logic [127:0] ring_program [RING_DEPTH];
  logic [127:0] core_program [CORE_DEPTH];
  logic [47:0] stimulus [STIM_DEPTH];
  logic [127:0] decisions [DECISION_DEPTH];

  string test_name;
  string case_folder;
  real core_period;
  real ring_period;
  real watchdog_us;
  int errors;
  logic [119:0] ring_label;
  logic [119:0] core_label;

  int core_edge;
  int ring_edge;
  int ring_mark;
  int core_mark;
  logic ring_done;
  logic core_done;

  // reporting

  function automatic string text(input logic [119:0] packed_text);
    string result;
    result = "";
    for (int i = 14; i >= 0; i--) begin
      if (packed_text[8*i +: 8] != 8'd0) begin
        result = {result, $sformatf("%c", packed_text[8*i +: 8])};
      end
    end
    return result;
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL after %0d failed checks", errors);
    end
    $finish;
  endtask

  task automatic fail_at(input logic [119:0] label, input string message);
    errors++;
    $display("[%0.1f ns] %s: %s", $realtime, text(label), message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic fail(input string side, input string message);
    fail_at(side == "ring" ? ring_label : core_label, message);
  endtask

  // core outputs

  int core_fall;
  logic core_was_low;
  int segment_base;
  int decision_next;
  int decision_end;
  logic core_checking;
  int quiet_until;
  logic figures_on;
  int figure_count;
  int figure_first;
  int figure_last;
  int latency_min;
  int latency_max;

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (!core_rst_n) begin
      if (!core_was_low) begin
        core_fall = core_edge;
      end
      core_was_low = 1'b1;
    end else begin
      core_was_low = 1'b0;
    end
  end

  function automatic int decision_edge(input int index);
    return segment_base + int'(decisions[index][119:96]);
  endfunction

  function automatic logic decision_optional(input int index);
    return decisions[index][124];
  endfunction

  // outputs are judged half a cycle after the edge that set them
  always @(negedge core_clk) begin
    int edge_now;
    int expected_edge;
    int serial;
    logic lenient;
    logic [15:0] mask;
    logic [15:0] expected;
    edge_now = core_edge + 1;
    lenient = (edge_now >= core_fall && edge_now <= core_fall + 2) || !core_checking;
    while (decision_next < decision_end && decision_optional(decision_next)
           && decision_edge(decision_next) < edge_now) begin
      decision_next++;
    end
    while (decision_next < decision_end && !decision_optional(decision_next)
           && decision_edge(decision_next) + PAIRING_WINDOW < edge_now) begin
      fail("core", $sformatf("jet %0d gave no decision, due at edge %0d of the stretch",
                             int'(decisions[decision_next][63:48]), int'(decisions[decision_next][119:96])));
      decision_next++;
    end
    if (core_checking && edge_now >= quiet_until) begin
      if (dec_valid) begin
        if (decision_next < decision_end && decision_edge(decision_next) <= edge_now + PAIRING_WINDOW) begin
          expected_edge = decision_edge(decision_next);
          serial = int'(decisions[decision_next][63:48]);
          mask = decisions[decision_next][47:32];
          expected = decisions[decision_next][15:0];
          if (expected_edge != edge_now) begin
            fail("core", $sformatf("jet %0d decided at edge %0d of the stretch, expected edge %0d",
                                   serial, edge_now - segment_base, expected_edge - segment_base));
          end
          if (((dec_word ^ expected) & mask) != 16'd0) begin
            fail("core", $sformatf("jet %0d decision word %04h, expected %04h in the bits %04h",
                                   serial, dec_word, expected & mask, mask));
          end
          if (figures_on) begin
            int latency;
            latency = edge_now - segment_base - int'(decisions[decision_next][87:64]);
            if (figure_count == 0) begin
              figure_first = edge_now;
              latency_min = latency;
              latency_max = latency;
            end
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
            figure_last = edge_now;
            figure_count++;
          end
          decision_next++;
        end else begin
          fail("core", $sformatf("decision %04h at edge %0d of the stretch that no jet explains",
                                 dec_word, edge_now - segment_base));
        end
      end else if (dec_word != 16'd0 && !lenient) begin
        fail("core", $sformatf("dec_word %04h while dec_valid is low", dec_word));
      end
    end
  end

  // core stimulus

  task automatic drive_core(input logic [47:0] word);
    core_rst_n = ~word[46];
    ctl_run_boundary = word[45];
    jet_valid = word[44];
    jet_data = word[43:0];
  endtask

  task automatic run_segment(input logic [127:0] word);
    int start;
    int length;
    int first;
    int count;
    int flags;
    real start_ns;
    start = int'(word[119:96]);
    length = int'(word[95:72]);
    first = int'(word[71:48]);
    count = int'(word[47:24]);
    flags = int'(word[23:16]);
    @(negedge core_clk);
    segment_base = core_edge + 1;
    decision_next = first;
    decision_end = first + count;
    core_checking = !flags[1];
    quiet_until = segment_base + int'(word[15:0]);
    figures_on = flags[0];
    figure_count = 0;
    start_ns = $realtime;
    for (int i = 0; i < length; i++) begin
      if (i > 0) begin
        @(negedge core_clk);
      end
      drive_core(stimulus[start + i]);
    end
    @(negedge core_clk);
    drive_core(48'd0);
    if (core_checking && decision_next != decision_end) begin
      fail("core", $sformatf("%0d decisions still missing at the end of the stretch", decision_end - decision_next));
    end
    decision_next = decision_end;
    if (figures_on) begin
      figures_on = 1'b0;
      if (figure_count > 1) begin
        $display("FIGURE cycles_per_jet %0.2f", real'(figure_last - figure_first) / real'(figure_count - 1));
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
        $display("FIGURE stream_start_ns %0.1f", start_ns);
        $display("FIGURE stream_end_ns %0.1f", $realtime);
      end else begin
        fail("core", "the workload stretch gave too few decisions for its figures");
      end
    end
  endtask

  task automatic core_thread();
    int pc;
    logic [127:0] word;
    pc = 1;
    forever begin
      word = core_program[pc];
      pc++;
      case (word[127:120])
        OP_END: return;
        OP_LABEL: core_label = word[119:0];
        OP_SEGMENT: run_segment(word);
        OP_CORE_IDLE: repeat (int'(word[31:0])) @(negedge core_clk);
        OP_CORE_WAIT: wait (ring_mark >= int'(word[31:0]));
        OP_CORE_MARK: core_mark = int'(word[31:0]);
        default: begin
          fail("core", $sformatf("unknown operation %02h at line %0d", word[127:120], pc));
          return;
        end
      endcase
    end
  endtask

  // ring outputs

  int ring_fall;
  int ring_release;
  logic ring_was_low;
  int node_position;
  logic [7:0] node_hop;
  logic [7:0] node_command;
  logic [15:0] node_address;
  int expect_kind;
  logic expect_frame;
  logic [7:0] expect_data;
  logic [7:0] expect_mask;
  logic [7:0] read_expect;
  logic [7:0] read_mask;
  logic [7:0] read_value;
  logic [119:0] expect_label;
  logic [119:0] drive_label;

  // the node's forwarding, worked out from the bytes it sampled at this edge
  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    expect_label = drive_label;
    if (!ring_rst_n) begin
      if (!ring_was_low) begin
        ring_fall = ring_edge;
      end
      ring_was_low = 1'b1;
      node_position = 0;
      expect_kind = ring_edge + 1 <= ring_fall + 2 ? EXPECT_ANY : EXPECT_ZERO;
    end else begin
      if (ring_was_low) begin
        ring_release = ring_edge;
      end
      ring_was_low = 1'b0;
      if (ring_edge < ring_release + 4) begin
        node_position = 0;
        expect_kind = EXPECT_ZERO;
      end else if (ring_in_frame) begin
        node_position = 1;
        node_hop = ring_in_data;
        expect_kind = EXPECT_BYTE;
        expect_frame = 1'b1;
        expect_data = ring_in_data - 8'd1;
      end else begin
        expect_kind = EXPECT_BYTE;
        expect_frame = 1'b0;
        expect_data = ring_in_data;
        if (node_position == 1) begin
          node_command = ring_in_data;
        end
        if (node_position == 2) begin
          node_address[15:8] = ring_in_data;
        end
        if (node_position == 3) begin
          node_address[7:0] = ring_in_data;
        end
        if (node_position == 4 && node_hop == 8'd0 && node_command == 8'h01) begin
          expect_kind = EXPECT_READ;
          expect_data = read_expect;
          expect_mask = read_mask;
        end
        if (node_position != 0) begin
          node_position = node_position == 4 ? 0 : node_position + 1;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    case (expect_kind)
      EXPECT_ZERO: begin
        if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0) begin
          fail_at(expect_label, $sformatf("ring output %b %02h during or just after a ring reset, expected 0",
                                 ring_out_frame, ring_out_data));
        end
      end
      EXPECT_BYTE: begin
        if (ring_out_frame !== expect_frame || ring_out_data !== expect_data) begin
          fail_at(expect_label, $sformatf("ring output %b %02h, expected %b %02h", ring_out_frame, ring_out_data,
                                 expect_frame, expect_data));
        end
      end
      EXPECT_READ: begin
        read_value = ring_out_data;
        if (ring_out_frame !== 1'b0 || ((ring_out_data ^ expect_data) & expect_mask) != 8'd0) begin
          fail_at(expect_label, $sformatf("register %03h read %b %02h, expected %02h in the bits %02h", node_address,
                                 ring_out_frame, ring_out_data, expect_data & expect_mask, expect_mask));
        end
      end
      default: ;
    endcase
  end

  // ring stimulus

  logic ring_release_due;

  task automatic ring_drive(input logic frame, input logic [7:0] data);
    @(negedge ring_clk);
    if (ring_release_due) begin
      ring_rst_n = 1'b1;
      ring_release_due = 1'b0;
    end
    ring_in_frame = frame;
    ring_in_data = data;
    drive_label = ring_label;
  endtask

  task automatic ring_frame(input logic [127:0] word, input logic [7:0] command, input logic [7:0] expect_value,
                            input logic [7:0] mask, input int count);
    logic [7:0] bytes [5];
    bytes[0] = word[119:112];
    bytes[1] = command;
    bytes[2] = word[103:96];
    bytes[3] = word[95:88];
    bytes[4] = word[87:80];
    for (int i = 0; i < count; i++) begin
      if (i == 4) begin
        read_expect = expect_value;
        read_mask = mask;
      end
      ring_drive(i == 0, bytes[i]);
    end
  endtask

  // one read whose value the thread itself judges
  task automatic ring_read(input logic [127:0] word, output logic [7:0] value);
    ring_frame({8'h10, 8'h00, 8'h01, word[103:88], 8'h5a, 80'd0}, 8'h01, 8'h00, 8'h00, 5);
    ring_drive(1'b0, 8'h00);
    @(posedge ring_clk);
    value = read_value;
  endtask

  task automatic ring_thread();
    int pc;
    logic [127:0] word;
    logic [7:0] value;
    logic [7:0] mask;
    logic group_second;
    int tries;
    pc = 0;
    group_second = 1'b0;
    forever begin
      word = ring_program[pc];
      pc++;
      case (word[127:120])
        OP_END: begin
          ring_drive(1'b0, 8'h00);
          return;
        end
        OP_LABEL: ring_label = word[119:0];
        OP_FRAME: ring_frame(word, word[111:104], word[79:72], word[71:64], word[47:40] == 8'd0 ? 5 : int'(word[47:40]));
        OP_POLL: begin
          mask = word[71:64];
          tries = 0;
          do begin
            ring_read(word, value);
            tries++;
          end while (((value ^ word[79:72]) & mask) != 8'd0 && tries < int'(word[31:16]));
          if (((value ^ word[79:72]) & mask) != 8'd0) begin
            fail("ring", $sformatf("register %03h read %02h after %0d tries, waiting for %02h in the bits %02h",
                                   word[103:88], value, tries, word[79:72] & mask, mask));
          end
        end
        OP_EITHER: begin
          ring_read(word, value);
          if (word[55:48] == 8'd1) begin
            group_second = value == word[63:56];
          end
          if (value != word[79:72] && value != word[63:56]) begin
            fail("ring", $sformatf("register %03h read %02h, expected %02h or %02h", word[103:88], value,
                                   word[79:72], word[63:56]));
          end else if (word[55:48] == 8'd2 && value != (group_second ? word[63:56] : word[79:72])) begin
            fail("ring", $sformatf("register %03h read %02h, which mixes the old and the new word", word[103:88],
                                   value));
          end
        end
        OP_BYTE: ring_drive(word[119], word[87:80]);
        OP_IDLE: repeat (int'(word[31:0])) ring_drive(1'b0, 8'h00);
        OP_RESET: begin
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          ring_in_frame = 1'b0;
          ring_in_data = 8'h00;
          repeat (int'(word[31:16]) - 1) ring_drive(1'b0, 8'h00);
          ring_release_due = 1'b1;
          repeat (int'(word[15:0])) ring_drive(1'b0, 8'h00);
        end
        OP_MARK: ring_mark = int'(word[31:0]);
        OP_WAIT: begin
          ring_drive(1'b0, 8'h00);
          wait (core_mark >= int'(word[31:0]));
        end
        default: begin
          fail("ring", $sformatf("unknown operation %02h at line %0d", word[127:120], pc));
          return;
        end
      endcase
    end
  endtask

  // run

  initial begin
    real period_ns;
    logic [127:0] config_word;
    errors = 0;
    core_edge = 0;
    ring_edge = 0;
    ring_mark = 0;
    core_mark = 0;
    core_fall = -100;
    core_was_low = 1'b0;
    ring_fall = -100;
    ring_release = -100;
    ring_was_low = 1'b0;
    segment_base = 0;
    decision_next = 0;
    decision_end = 0;
    core_checking = 1'b0;
    quiet_until = 0;
    figures_on = 1'b0;
    figure_count = 0;
    figure_first = 0;
    figure_last = 0;
    latency_min = 0;
    latency_max = 0;
    node_position = 0;
    node_hop = 8'd0;
    node_command = 8'd0;
    node_address = 16'd0;
    expect_kind = EXPECT_ANY;
    expect_frame = 1'b0;
    expect_data = 8'd0;
    expect_mask = 8'd0;
    read_expect = 8'd0;
    read_mask = 8'd0;
    read_value = 8'd0;
    ring_release_due = 1'b0;
    ring_label = "start";
    expect_label = "start";
    drive_label = "start";
    core_label = "start";
    core_period = 0.0;
    ring_period = 0.0;
    core_clk = 1'b0;
    ring_clk = 1'b0;
    ring_done = 1'b0;
    core_done = 1'b0;

    // both resets start high and fall before the first clock edge, because a
    // simulator gives an asynchronous clear held low from time 0 no edge to act on
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    jet_valid = 1'b0;
    jet_data = 44'd0;
    ctl_run_boundary = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    scan_en = 1'b0;
    scan_in = 11'd0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    $readmemh({case_folder, "/", test_name, "_ring.hex"}, ring_program);
    $readmemh({case_folder, "/", test_name, "_core.hex"}, core_program);
    $readmemh({case_folder, "/", test_name, "_stim.hex"}, stimulus);
    $readmemh({case_folder, "/", test_name, "_dec.hex"}, decisions);
    config_word = core_program[0];
    if (config_word[127:120] != OP_CONFIG) begin
      $display("no cases for run %s under %s", test_name, case_folder);
      errors++;
      finish_run();
    end
    if (int'(config_word[63:48]) != LANES) begin
      $display("the cases were made for %0d lanes and the design has %0d: run model/make_cases.py --lanes %0d",
               int'(config_word[63:48]), LANES, LANES);
      errors++;
      finish_run();
    end
    ring_period = real'(config_word[47:32]) / 1000.0;
    watchdog_us = real'(config_word[31:0]);
    core_period = period_ns;
    $display("run %s: core_clk %0.3f ns, ring_clk %0.3f ns", test_name, core_period, ring_period);
    if (ring_period < 4.95) begin
      $display("ring_clk runs faster than its 5.0 ns in this run to shorten parameter loading");
    end

    fork
      begin
        #(core_period / 4.0);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
      end
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_period / 3.0);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail("core", $sformatf("watchdog: the run is still going after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none

    // both resets for more than their minimum length
    repeat (16) @(negedge core_clk);
    @(negedge ring_clk);
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    fork
      begin
        ring_thread();
        ring_done = 1'b1;
      end
      begin
        core_thread();
        core_done = 1'b1;
      end
    join_none
    wait (ring_done && core_done);
    repeat (4) @(negedge ring_clk);
    finish_run();
  end

endmodule
