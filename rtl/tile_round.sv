module tile_round (
  input  logic [32:0] product_sum,
  input  logic [32:0] product_carry,
  input  logic [4:0]  shift,
  output logic [7:0]  result
);

  logic [32:0] product;
  logic [31:0] limit;
  logic [7:0]  shifted;
  logic        saturate;

  tile_adder #(
    .WIDTH (33)
  ) u_resolve (
    .a   (product_sum),
    .b   (product_carry),
    .sum (product)
  );

  // the product already holds the rounding half, so only the shift and the clamp remain
  assign limit = 32'hffff_ffff << (6'(shift) + 6'd8);
  assign saturate = |(product[31:0] & limit);
  assign shifted = 8'(product[31:0] >> shift);

  always_comb begin
    if (product[32]) begin
      result = 8'd0;
    end else if (saturate) begin
      result = 8'd255;
    end else begin
      result = shifted;
    end
  end

endmodule
