module head_pool (
  input  logic          core_clk,
  input  logic          scan_en,
  input  logic [4:0]    step,
  input  logic          arr_valid,
  input  logic [4:0]    arr_kept,
  input  logic [1023:0] tile_res,
  output logic [11:0]   channel_sum
);

  logic          capture;
  logic [2:0]    channel;
  logic [15:0]   kept;
  logic [15:0]   kept_mask;
  logic          mask_clk;
  logic [15:0]   tile_load;
  logic [15:0]   tile_clk;
  logic [127:0]  tile_byte;
  logic [127:0]  kept_byte;
  logic [39:0]   quarter_next;
  logic [39:0]   quarter;
  logic          quarter_load;
  logic          quarter_clk;

  // one channel per cycle from the arr_valid edge on, while the tiles hold
  // their results, so each position needs only a byte register
  assign capture = arr_valid | ((step >= 5'd1) & (step <= 5'd7));
  assign channel = step[2:0];

  // kept positions of the jet
  for (genvar n = 0; n < 16; n++) begin : g_kept
    assign kept[n] = arr_kept > 5'(n);
  end

  clock_gate u_mask_gate (
    .clk         (core_clk),
    .enable      (arr_valid),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    kept_mask <= kept;
  end

  for (genvar n = 0; n < 16; n++) begin : g_tile
    assign tile_load[n] = capture & kept[n];

    clock_gate u_tile_gate (
      .clk         (core_clk),
      .enable      (tile_load[n]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[n])
    );

    always_ff @(posedge tile_clk[n]) begin
      tile_byte[8*n +: 8] <= tile_res[64*n + 8*channel +: 8];
    end

    // a position past the count holds an older jet's byte or unknown values
    assign kept_byte[8*n +: 8] = tile_byte[8*n +: 8] & {8{kept_mask[n]}};
  end

  // sums of four positions
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_next[10*q +: 10] = 10'(kept_byte[32*q +: 8])
                               + 10'(kept_byte[32*q + 8 +: 8])
                               + 10'(kept_byte[32*q + 16 +: 8])
                               + 10'(kept_byte[32*q + 24 +: 8]);
    end
  end

  assign quarter_load = (step >= 5'd1) & (step <= 5'd8);

  clock_gate u_quarter_gate (
    .clk         (core_clk),
    .enable      (quarter_load),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    quarter <= quarter_next;
  end

  // sum of sixteen positions, registered by the dense head
  assign channel_sum = 12'(quarter[9:0])
                     + 12'(quarter[19:10])
                     + 12'(quarter[29:20])
                     + 12'(quarter[39:30]);

endmodule
