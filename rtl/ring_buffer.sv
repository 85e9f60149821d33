module ring_buffer (
  input  logic         ring_clk,
  input  logic         scan_en,
  input  logic [4:0]   index,
  input  logic         write,
  input  logic [7:0]   write_data,
  input  logic         load,
  input  logic [255:0] load_word,
  output logic [7:0]   read_data,
  output logic [255:0] word
);

  for (genvar position = 0; position < 32; position++) begin : g_byte
    logic       byte_clk;
    logic [7:0] stored;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (load || (write && index == 5'(position))),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (load) begin
        stored <= load_word[8*position+:8];
      end else begin
        stored <= write_data;
      end
    end

    assign word[8*position+:8] = stored;
  end

  assign read_data = word[8*index+:8];

endmodule
