module head_requant (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        multiply_load,
  input  logic [23:0] value,
  input  logic [7:0]  scale,
  input  logic [4:0]  shift,
  output logic [7:0]  result
);

  logic signed [31:0] product;
  logic [4:0]         product_shift;
  logic signed [32:0] shifted;
  logic               too_large;
  logic [7:0]         rounded;
  logic               multiply_clk;

  // multiply by the scale, the shift moves on with the product
  clock_gate u_multiply_gate (
    .clk         (core_clk),
    .enable      (multiply_load),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    product <= $signed(value) * $signed({1'b0, scale});
    product_shift <= shift;
  end

  // shift, round and clamp
  // ((2v >>> k) + 1) >>> 1 equals (v + 2^(k-1)) >>> k for k > 0 and v for
  // k = 0, so the rounding add is done on nine bits after the shift
  assign shifted = $signed({product, 1'b0}) >>> product_shift;
  assign too_large = (|shifted[31:9]) | (&shifted[8:0]);
  assign rounded = shifted[8:1] + 8'(shifted[0]);

  always_comb begin
    if (shifted[32]) begin
      result = 8'd0;
    end else if (too_large) begin
      result = 8'd255;
    end else begin
      result = rounded;
    end
  end

endmodule
