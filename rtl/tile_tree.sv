module tile_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 24
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int NODES = 3 * ROWS - 4;

  logic [NODES-1:0][WIDTH-1:0] node;

  assign node[ROWS-1:0] = rows;

  // each compressor takes the three oldest rows and appends its two outputs,
  // so the Wallace tree is built level by level and the rows listed first are
  // compressed first
  for (genvar k = 0; k < ROWS - 2; k++) begin : compress
    tile_csa #(
      .WIDTH (WIDTH)
    ) u_csa (
      .a     (node[3*k]),
      .b     (node[3*k+1]),
      .c     (node[3*k+2]),
      .sum   (node[ROWS+2*k]),
      .carry (node[ROWS+2*k+1])
    );
  end

  assign sum = node[NODES-2];
  assign carry = node[NODES-1];

endmodule
