module head_pool (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic          scan_en,
  input  logic [24:1]   step_next,
  input  logic          arr_valid,
  input  logic [4:0]    arr_kept,
  input  logic [1023:0] tile_res,
  output logic [11:0]   channel_sum
);

  logic          capture;
  logic          capture_run;
  logic          select_busy;
  logic          select_load;
  logic [3:0]    select_clk;
  logic [7:0]    channel_next;
  logic [15:0]   kept;
  logic [15:0]   kept_mask;
  logic          mask_clk;
  logic [15:0]   tile_load;
  logic [15:0]   tile_clk;
  logic [127:0]  tile_next;
  logic [127:0]  tile_byte;
  logic [127:0]  kept_byte;
  logic [39:0]   quarter_next;
  logic [39:0]   quarter;
  logic          quarter_load;
  logic          quarter_clk;

  // one channel per cycle from the arr_valid edge on, while the tiles hold
  // their results, so each position needs only a byte register
  always_ff @(posedge core_clk) begin
    capture_run <= |step_next[7:1];
    quarter_load <= |step_next[8:1];
  end

  assign capture = arr_valid | capture_run;

  // channel select, step modulo 8
  assign channel_next[0] = ~(|step_next) | step_next[8] | step_next[16] | step_next[24];

  for (genvar c = 1; c < 8; c++) begin : g_channel
    assign channel_next[c] = step_next[c] | step_next[c + 8] | step_next[c + 16];
  end

  always_ff @(posedge core_clk) begin
    select_busy <= core_rst | (|step_next);
  end

  assign select_load = arr_valid | select_busy;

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

  // one copy of the channel select for each quarter of the row
  // Each copy has its own clock gate, which keeps synthesis from merging
  // the copies, so that each one can be placed by its four tiles.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [7:0] channel;

    clock_gate u_select_gate (
      .clk         (core_clk),
      .enable      (select_load),
      .test_enable (scan_en),
      .gated_clk   (select_clk[q])
    );

    always_ff @(posedge select_clk[q]) begin
      channel <= channel_next;
    end

    for (genvar n = 4*q; n < 4*q + 4; n++) begin : g_tile
      assign tile_load[n] = capture & kept[n];

      always_comb begin
        tile_next[8*n +: 8] = 8'd0;
        for (int c = 0; c < 8; c++) begin
          tile_next[8*n +: 8] = tile_next[8*n +: 8] | (tile_res[64*n + 8*c +: 8] & {8{channel[c]}});
        end
      end

      clock_gate u_tile_gate (
        .clk         (core_clk),
        .enable      (tile_load[n]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[n])
      );

      always_ff @(posedge tile_clk[n]) begin
        tile_byte[8*n +: 8] <= tile_next[8*n +: 8];
      end

      // a position past the count holds an older jet's byte or unknown values
      assign kept_byte[8*n +: 8] = tile_byte[8*n +: 8] & {8{kept_mask[n]}};
    end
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
