module arr_broadcast (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         conv_load,
  input  logic [695:0] shadow_conv,
  input  logic [255:0] memory_data,

  input  logic [6:0]   word_op,
  input  logic [2:0]   word_param,
  input  logic         word_memory,
  input  logic         word_west,
  input  logic         word_east,

  output logic [6:0]   west_op,
  output logic [255:0] west_data,
  output logic [6:0]   east_op,
  output logic [255:0] east_data
);

  import tag_pkg::*;

  // a MAC word needs 8 * LANES bits and a parameter word 232
  localparam int PARAM_BITS = 232;
  localparam int WORD_BITS = (8 * LANES > PARAM_BITS) ? 8 * LANES : PARAM_BITS;

  logic                  conv_clk;
  logic                  gap_clk;
  logic                  west_clk;
  logic                  east_clk;

  logic [695:0]          active_conv;
  logic [WORD_BITS-1:0]  gap_next;
  logic [WORD_BITS-1:0]  gap_data;
  logic [6:0]            gap_op;
  logic                  gap_west;
  logic                  gap_east;
  logic [WORD_BITS-1:0]  west_word;
  logic [WORD_BITS-1:0]  east_word;

  // The active parameters cross from the ring domain. The shadow registers
  // are held from the swap until the token has passed, so the copy is
  // qualified by the token alone and this gate is not opened by the reset.
  clock_gate u_conv_gate (
    .clk         (clk),
    .enable      (conv_load),
    .test_enable (scan_en),
    .gated_clk   (conv_clk)
  );

  always_ff @(posedge conv_clk) begin
    active_conv <= shadow_conv;
  end

  // word select at the memory gap
  always_comb begin
    gap_next = {WORD_BITS{word_memory}} & memory_data[WORD_BITS-1:0];
    for (int l = 0; l < 3; l++) begin
      gap_next[PARAM_BITS-1:0] = gap_next[PARAM_BITS-1:0] | ({PARAM_BITS{word_param[l]}} & active_conv[PARAM_BITS*l +: PARAM_BITS]);
    end
  end

  clock_gate u_gap_gate (
    .clk         (clk),
    .enable      (word_west | rst),
    .test_enable (scan_en),
    .gated_clk   (gap_clk)
  );

  always_ff @(posedge gap_clk) begin
    gap_data <= gap_next;
  end

  // half registers
  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (gap_west | rst),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (gap_east | rst),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_word <= gap_data;
  end

  always_ff @(posedge east_clk) begin
    east_word <= gap_data;
  end

  // Operations. The west half takes every word that is driven, so only the
  // east half has to replace a word it does not take by an idle operation.
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_op <= '0;
      gap_west <= 1'b0;
      gap_east <= 1'b0;
      west_op <= '0;
      east_op <= '0;
    end else begin
      gap_op <= word_op;
      gap_west <= word_west;
      gap_east <= word_east;
      west_op <= gap_op;
      east_op <= gap_east ? gap_op : {5'd0, OP_IDLE};
    end
  end

  assign west_data = 256'(west_word);
  assign east_data = 256'(east_word);

endmodule
