module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic retime1_n;
  logic retime2_n;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // two plain flops make the assertion synchronous too, so that every
  // synchronous reset and clock-gate override sees both edges on a clock edge
  always_ff @(posedge clk) begin
    retime1_n <= stage2_n;
    retime2_n <= retime1_n;
  end

  assign rst = ~retime2_n;

endmodule
