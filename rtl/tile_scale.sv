module tile_scale (
  input  logic [23:0] acc_sum,
  input  logic [23:0] acc_carry,
  input  logic [7:0]  scale,
  input  logic [4:0]  shift,
  output logic [32:0] product_sum,
  output logic [32:0] product_carry
);

  // minus the inverted sign weights of the eight rows, -255 * 2^23 modulo 2^33
  localparam logic [32:0] SIGN_OFFSET = 33'h1_8080_0000;

  logic [23:0]      value;
  logic [32:0]      half;
  logic [8:0][32:0] rows;

  tile_adder #(
    .WIDTH (24)
  ) u_resolve (
    .a   (acc_sum),
    .b   (acc_carry),
    .sum (value)
  );

  // the rounding half 2^(k-1), or 0 for k = 0, is added in the constant row
  assign half = (33'd1 << shift) >> 1;

  always_comb begin
    rows[0] = SIGN_OFFSET + half;
    for (int j = 0; j < 8; j++) begin
      rows[j+1] = 33'({~(scale[j] & value[23]), {23{scale[j]}} & value[22:0]}) << j;
    end
  end

  tile_tree #(
    .ROWS  (9),
    .WIDTH (33)
  ) u_tree (
    .rows  (rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

endmodule
