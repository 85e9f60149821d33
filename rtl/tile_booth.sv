module tile_booth (
  input  logic            enable,
  input  logic [7:0]      weight,
  input  logic [7:0]      operand,
  output logic [3:0][8:0] rows,
  output logic [3:0]      negative
);

  logic [8:0] recode;
  logic [3:0] one;
  logic [3:0] two;

  assign recode = {weight, 1'b0};

  // radix-4 digits of the signed weight, all zero while the lane is idle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      one[i] = enable & (recode[2*i+1] ^ recode[2*i]);
      two[i] = enable & ((recode[2*i+2] & ~recode[2*i+1] & ~recode[2*i]) | (~recode[2*i+2] & recode[2*i+1] & recode[2*i]));
      negative[i] = enable & recode[2*i+2] & ~(recode[2*i+1] & recode[2*i]);
    end
  end

  // digit i times the operand, inverted for a negative digit
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rows[i] = (({9{one[i]}} & {1'b0, operand}) | ({9{two[i]}} & {operand, 1'b0})) ^ {9{negative[i]}};
    end
  end

endmodule
