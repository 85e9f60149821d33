module fe_cordic
  import tag_pkg::POSITIONS;
(
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       scan_en,
  input  logic [3:0]                 group_kept,
  input  logic                       rotate,
  input  logic                       negate,
  input  logic                       load_next,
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
  localparam int PAIRS = POSITIONS / 2;
  localparam int LEAD = 1;

  logic                  lead_clk;
  logic                  lead_work;
  logic                  lead_zero;
  logic                  lead_subtract_x;
  logic                  lead_subtract_y;
  logic [3:0]            group_clk;
  logic [3:0]            group_work;
  logic [PAIRS-1:0]      pair_load;
  logic [PAIRS-1:0]      pair_zero;
  logic [PAIRS-1:0]      pair_subtract_x;
  logic [PAIRS-1:0]      pair_subtract_y;
  logic [PAIRS-1:0][3:0] pair_shift_x;
  logic [PAIRS-1:0][3:0] pair_shift_y;

  // lead lane, steered by its own y in the same cycle
  // a turn gives x' = -y and y' = x, so two turns negate every vector
  // the scale step gives x' = y >>> shift_x and y' = x >>> shift_y, which leaves the features swapped
  assign lead_work       = load | (turn & negate) | (steer & rotate) | scale;
  assign lead_zero       = turn | scale;
  assign lead_subtract_x = turn | (steer & y[LEAD][13]);
  assign lead_subtract_y = steer & ~y[LEAD][13];

  clock_gate u_lead_gate (
    .clk         (core_clk),
    .enable      (lead_work & group_kept[0]),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  // The other lanes load with the lead lane and then repeat its steps one
  // cycle later from registered copies of its controls. The direction then
  // comes from a register in each pair and never crosses the band in the
  // cycle of the adder. The lagging scale step ends two cycles before the
  // output register.
  for (genvar g = 0; g < 4; g++) begin : g_group
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        group_work[g] <= 1'b0;
      end else begin
        group_work[g] <= load_next | (turn & negate) | (steer & rotate) | scale;
      end
    end

    clock_gate u_group_gate (
      .clk         (core_clk),
      .enable      (group_work[g] & group_kept[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // control copies, one set per lane pair, kept apart in synthesis
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        pair_load[p] <= 1'b0;
      end else begin
        pair_load[p] <= load_next;
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      pair_zero[p]       <= lead_zero;
      pair_subtract_x[p] <= lead_subtract_x;
      pair_subtract_y[p] <= lead_subtract_y;
      pair_shift_x[p]    <= shift_x;
      pair_shift_y[p]    <= shift_y;
    end
  end

  for (genvar n = 0; n < POSITIONS; n++) begin : g_lane
    fe_cordic_lane u_lane (
      .clk        ((n == LEAD) ? lead_clk        : group_clk[n / GROUP_LANES]),
      .load       ((n == LEAD) ? load            : pair_load[n / 2]),
      .zero       ((n == LEAD) ? lead_zero       : pair_zero[n / 2]),
      .subtract_x ((n == LEAD) ? lead_subtract_x : pair_subtract_x[n / 2]),
      .subtract_y ((n == LEAD) ? lead_subtract_y : pair_subtract_y[n / 2]),
      .shift_x    ((n == LEAD) ? shift_x         : pair_shift_x[n / 2]),
      .shift_y    ((n == LEAD) ? shift_y         : pair_shift_y[n / 2]),
      .init_x     (init_eta[n]),
      .init_y     (init_phi[n]),
      .x          (x[n]),
      .y          (y[n])
    );
  end

endmodule
