module fe_cordic_lane (
  input  logic               clk,
  input  logic               load,
  input  logic               zero,
  input  logic               subtract_x,
  input  logic               subtract_y,
  input  logic [3:0]         shift_x,
  input  logic [3:0]         shift_y,
  input  logic [11:0]        init_x,
  input  logic [11:0]        init_y,
  output logic signed [13:0] x,
  output logic signed [13:0] y
);

  logic signed [13:0] y_shifted;
  logic signed [13:0] x_shifted;
  logic [13:0]        x_base;
  logic [13:0]        y_base;
  logic [13:0]        x_sum;
  logic [13:0]        y_sum;

  assign y_shifted = y >>> shift_x;
  assign x_shifted = x >>> shift_y;

  assign x_base = zero ? 14'd0 : x;
  assign y_base = zero ? 14'd0 : y;

  // the extra low bit carries the +1 of a subtraction, so each sum is one adder
  assign x_sum = 14'(({x_base, subtract_x} + {y_shifted ^ {14{subtract_x}}, subtract_x}) >> 1);
  assign y_sum = 14'(({y_base, subtract_y} + {x_shifted ^ {14{subtract_y}}, subtract_y}) >> 1);

  always_ff @(posedge clk) begin
    if (load) begin
      x <= {{2{init_x[11]}}, init_x};
      y <= {{2{init_y[11]}}, init_y};
    end else begin
      x <= x_sum;
      y <= y_sum;
    end
  end

endmodule
