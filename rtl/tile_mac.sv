module tile_mac
  import tag_pkg::*;
(
  input  logic                   enable,
  input  logic [GROUPS-1:0][7:0] weight,
  input  logic [GROUPS-1:0][7:0] operand,
  input  logic [23:0]            acc_sum,
  input  logic [23:0]            acc_carry,
  output logic [23:0]            next_sum,
  output logic [23:0]            next_carry
);

  localparam int ROWS = 3 + 4 * GROUPS;

  logic [GROUPS-1:0][3:0][8:0] digit_rows;
  logic [GROUPS-1:0][3:0]      negative;
  logic [GROUPS-1:0]           top_negative;
  logic [2:0]                  top_count;
  logic [ROWS-1:0][23:0]       rows;

  // lane products
  for (genvar g = 0; g < GROUPS; g++) begin : lane
    tile_booth u_booth (
      .enable   (enable),
      .weight   (weight[g]),
      .operand  (operand[g]),
      .rows     (digit_rows[g]),
      .negative (negative[g])
    );

    assign top_negative[g] = negative[g][3];
  end

  // the increments of the top digits all fall in bit 6, where every digit row
  // is taken, so they are counted ahead on the early weight side
  always_comb begin
    top_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      top_count = top_count + 3'(top_negative[g]);
    end
  end

  // row i of a product holds its digit times the operand plus 2^(2i+9), with
  // the sign bit inverted and the increment of digit i - 1 in the free bit
  // below the row
  assign rows[0] = acc_sum;
  assign rows[1] = acc_carry;
  assign rows[2] = {15'd0, top_count, 6'd0};

  for (genvar g = 0; g < GROUPS; g++) begin : product
    assign rows[3+4*g] = {14'd0, ~negative[g][0], digit_rows[g][0]};

    for (genvar i = 1; i < 4; i++) begin : digit
      assign rows[3+4*g+i] = ({14'd0, ~negative[g][i], digit_rows[g][i]} << (2 * i)) | ({23'd0, negative[g][i-1]} << (2 * i - 2));
    end
  end

  // early rows first
  tile_tree #(
    .ROWS  (ROWS),
    .WIDTH (24)
  ) u_tree (
    .rows  (rows),
    .sum   (next_sum),
    .carry (next_carry)
  );

endmodule
