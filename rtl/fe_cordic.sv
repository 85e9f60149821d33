module fe_cordic
  import tag_pkg::POSITIONS;
(
  input  logic                       core_clk,
  input  logic                       scan_en,
  input  logic [3:0]                 group_enable,
  input  logic                       load,
  input  logic                       turn,
  input  logic                       steer,
  input  logic                       scale,
  input  logic [3:0]                 shift_x,
  input  logic [3:0]                 shift_y,
  input  logic [POSITIONS-1:0][11:0] init_eta,
  input  logic [POSITIONS-1:0][11:0] init_phi,
  output logic [POSITIONS-1:0][13:0] x,
  output logic [POSITIONS-1:0][13:0] y
);

  localparam int GROUP_LANES = POSITIONS / 4;

  logic [3:0] group_clk;
  logic       zero;
  logic       subtract_x;
  logic       subtract_y;

  // a turn gives x' = -y and y' = x, so two turns negate every vector
  // the scale step gives x' = y >>> shift_x and y' = x >>> shift_y, which leaves the features swapped
  assign zero       = turn | scale;
  assign subtract_x = turn | (steer & y[1][13]);
  assign subtract_y = steer & ~y[1][13];

  for (genvar g = 0; g < 4; g++) begin : g_group
    clock_gate u_group_gate (
      .clk         (core_clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  for (genvar n = 0; n < POSITIONS; n++) begin : g_lane
    fe_cordic_lane u_lane (
      .clk        (group_clk[n / GROUP_LANES]),
      .load       (load),
      .zero       (zero),
      .subtract_x (subtract_x),
      .subtract_y (subtract_y),
      .shift_x    (shift_x),
      .shift_y    (shift_y),
      .init_x     (init_eta[n]),
      .init_y     (init_phi[n]),
      .x          (x[n]),
      .y          (y[n])
    );
  end

endmodule
