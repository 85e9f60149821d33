module arr_reset_pipe (
  input  logic        clk,
  input  logic        rst,
  output logic [15:0] tile_rst_n
);

  logic [1:0] half_rst_n;

  // one register for each half, then one at each tile
  always_ff @(posedge clk) begin
    half_rst_n <= {2{~rst}};
    tile_rst_n <= {{8{half_rst_n[1]}}, {8{half_rst_n[0]}}};
  end

endmodule
