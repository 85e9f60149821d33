module arr_head_words (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] memory_data,
  input  logic [2:0]   head_load,
  input  logic         handover,
  output logic [575:0] head_words
);

  import tag_pkg::*;

  logic [2:0]   word_clk;
  logic [255:0] word_60;
  logic [255:0] word_61;
  logic [63:0]  word_62;

  // words 60 and 61, and bits 63:0 of word 62
  for (genvar w = 0; w < 3; w++) begin : words
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (head_load[w] | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    word_60 <= memory_data;
  end

  always_ff @(posedge word_clk[1]) begin
    word_61 <= memory_data;
  end

  always_ff @(posedge word_clk[2]) begin
    word_62 <= memory_data[63:0];
  end

  // With four groups the words are read after the last MAC word, late enough
  // to go to the head as they are. With three they are read while the head
  // still uses the previous jet's words, so they wait for the hand-over.
  if (GROUPS == 4) begin : direct
    assign head_words = {word_62, word_61, word_60};
  end else begin : staged
    logic output_clk;

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (handover | rst),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      head_words <= {word_62, word_61, word_60};
    end
  end

endmodule
