module head_decide (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         threshold_load,
  input  logic         decide,
  input  logic [127:0] shadow_thresholds,
  input  logic [7:0]   score,
  input  logic [3:0]   jet_bin,
  input  logic         jet_set,
  input  logic         jet_overflow,
  input  logic         jet_error,
  input  logic         jet_token,
  output logic [15:0]  decision,
  output logic         token_done
);

  logic [127:0]     threshold;
  logic             threshold_clk;
  logic             set_valid;
  logic             pass;

  // active thresholds
  // the shadow table is on ring_clk and holds still while the token is in
  // flight, so the load enable is the only logic on this crossing
  clock_gate u_threshold_gate (
    .clk         (core_clk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold <= shadow_thresholds;
  end

  // set valid from the token jet on
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      set_valid <= 1'b0;
    end else if (threshold_load) begin
      set_valid <= 1'b1;
    end
  end

  // decision word
  assign pass = set_valid & (score >= threshold[8*jet_bin +: 8]);
  assign decision = {jet_error, jet_overflow, jet_set, pass, jet_bin, score};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      token_done <= 1'b0;
    end else begin
      token_done <= decide & jet_token;
    end
  end

endmodule
