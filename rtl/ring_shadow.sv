module ring_shadow (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         scan_en,
  input  logic [15:0]  address,
  input  logic         write,
  input  logic [7:0]   write_data,
  input  logic         clear_marks,
  output logic         hit,
  output logic [7:0]   read_data,
  output logic         all_written,
  output logic [695:0] shadow_conv,
  output logic [231:0] shadow_head4,
  output logic [28:0]  shadow_head5,
  output logic [127:0] shadow_thresholds,
  output logic [11:0]  shadow_feat_shift
);

  localparam int WORDS = 33;
  localparam int WORD_BYTES = 4 * WORDS;
  localparam int THRESHOLDS = 16;
  localparam int BYTES = WORD_BYTES + THRESHOLDS + 3;

  function automatic int byte_width(int index);
    if (index >= WORD_BYTES + THRESHOLDS) begin
      return 4;
    end
    if (index < WORD_BYTES && index % 4 == 3) begin
      return 5;
    end
    return 8;
  endfunction

  logic                   word_hit;
  logic                   table_hit;
  logic [7:0]             index;
  logic [BYTES-1:0]       strobe;
  logic [BYTES-1:0][7:0]  value;
  logic [BYTES-1:0]       written;
  logic [WORDS-1:0][28:0] word;
  logic                   marks_clk;

  // address decode
  // 0x100 to 0x183 are bytes 0 to 131, 0x200 to 0x212 follow from byte 132
  assign word_hit = address[15:8] == 8'h01 && address[7:0] < 8'h84;
  assign table_hit = address[15:8] == 8'h02 && address[7:0] < 8'h13;
  assign hit = word_hit || table_hit;
  assign index = table_hit ? address[7:0] + 8'(WORD_BYTES) : address[7:0];

  // parameter bytes
  for (genvar position = 0; position < BYTES; position++) begin : g_byte
    localparam int WIDTH = byte_width(position);

    logic             byte_clk;
    logic [WIDTH-1:0] stored;

    assign strobe[position] = write && index == 8'(position);

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (strobe[position]),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      stored <= write_data[WIDTH-1:0];
    end

    assign value[position] = 8'(stored);
  end

  assign read_data = hit ? value[index] : 8'd0;

  // written marks
  clock_gate u_marks_gate (
    .clk         (ring_clk),
    .enable      (ring_rst || clear_marks || write),
    .test_enable (scan_en),
    .gated_clk   (marks_clk)
  );

  always_ff @(posedge marks_clk) begin
    if (ring_rst) begin
      written <= '0;
    end else if (clear_marks) begin
      written <= strobe;
    end else begin
      written <= written | strobe;
    end
  end

  assign all_written = &written;

  // bus format
  for (genvar channel = 0; channel < WORDS; channel++) begin : g_word
    assign word[channel] = {value[4*channel+3][4:0], value[4*channel+2], value[4*channel+1], value[4*channel]};
  end

  assign shadow_conv = word[23:0];
  assign shadow_head4 = word[31:24];
  assign shadow_head5 = word[32];
  assign shadow_thresholds = value[WORD_BYTES+THRESHOLDS-1:WORD_BYTES];
  assign shadow_feat_shift = {value[BYTES-1][3:0], value[BYTES-2][3:0], value[BYTES-3][3:0]};

endmodule
