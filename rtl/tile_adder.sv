module tile_adder #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0]   g;
  logic [LEVELS-1:0][WIDTH-1:0] p;

  assign g[0] = a & b;
  assign p[0] = a ^ b;

  // Sklansky prefix tree, modulo 2^WIDTH
  for (genvar level = 1; level <= LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : node
      if ((i / SPAN) % 2 == 1) begin : combine
        localparam int J = (i / SPAN) * SPAN - 1;

        assign g[level][i] = g[level-1][i] | (p[level-1][i] & g[level-1][J]);
        if (level < LEVELS) begin : group
          assign p[level][i] = p[level-1][i] & p[level-1][J];
        end
      end else begin : pass
        assign g[level][i] = g[level-1][i];
        if (level < LEVELS) begin : group
          assign p[level][i] = p[level-1][i];
        end
      end
    end
  end

  assign sum = p[0] ^ {g[LEVELS][WIDTH-2:0], 1'b0};

endmodule
