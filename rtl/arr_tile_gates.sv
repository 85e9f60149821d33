module arr_tile_gates (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [15:0] tile_open,
  input  logic [15:0] tile_rst_n,
  output logic [15:0] tile_clk
);

  // a tile in reset keeps its clock, so its synchronous reset acts
  for (genvar n = 0; n < 16; n++) begin : tiles
    clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_open[n] | ~tile_rst_n[n]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[n])
    );
  end

endmodule
