module fe_features
  import tag_pkg::POSITIONS;
(
  input  logic                       core_clk,
  input  logic                       load_clk,
  input  logic                       out_clk,
  input  logic                       scan_en,
  input  logic [3:0]                 group_enable,
  input  logic                       load,
  input  logic [POSITIONS-1:0][15:0] init_pt,
  input  logic [POSITIONS-1:0][2:0]  init_type,
  input  logic [POSITIONS-1:0][13:0] eta_scaled,
  input  logic [POSITIONS-1:0][13:0] phi_scaled,
  input  logic [4:0]                 kept,
  output logic [POSITIONS*32-1:0]    feat
);

  localparam int GROUP_LANES = POSITIONS / 4;

  logic [3:0]                 group_clk;
  logic [POSITIONS-1:0][15:0] pt;
  logic [POSITIONS-1:0][2:0]  kind;
  logic [POSITIONS-1:0][7:0]  pt_feature;
  logic [POSITIONS-1:0][7:0]  eta_feature;
  logic [POSITIONS-1:0][7:0]  phi_feature;
  logic [POSITIONS-1:0][31:0] word;

  for (genvar g = 0; g < 4; g++) begin : g_group
    clock_gate u_group_gate (
      .clk         (core_clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  for (genvar n = 0; n < POSITIONS; n++) begin : g_lane
    logic [15:0] lane_pt;
    logic [2:0]  lane_kind;

    // pt moves right by one bit in each enabled cycle after the load
    always_ff @(posedge group_clk[n / GROUP_LANES]) begin
      if (load) begin
        lane_pt <= init_pt[n];
      end else begin
        lane_pt <= {1'b0, lane_pt[15:1]};
      end
    end

    always_ff @(posedge load_clk) begin
      lane_kind <= init_type[n];
    end

    assign pt[n]   = lane_pt;
    assign kind[n] = lane_kind;

    // saturation and offset
    assign pt_feature[n] = (pt[n][15:8] != 8'd0) ? 8'hff : pt[n][7:0];

    assign eta_feature[n] = (eta_scaled[n][13:7] == {7{eta_scaled[n][7]}})
                          ? {~eta_scaled[n][7], eta_scaled[n][6:0]}
                          : {8{~eta_scaled[n][13]}};

    assign phi_feature[n] = (phi_scaled[n][13:7] == {7{phi_scaled[n][7]}})
                          ? {~phi_scaled[n][7], phi_scaled[n][6:0]}
                          : {8{~phi_scaled[n][13]}};

    assign word[n] = (kept > 5'(n))
                   ? {5'd0, kind[n], phi_feature[n], eta_feature[n], pt_feature[n]}
                   : 32'd0;

    always_ff @(posedge out_clk) begin
      feat[32*n +: 32] <= word[n];
    end
  end

endmodule
