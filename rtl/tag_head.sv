module tag_head (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic          scan_en,
  input  logic          arr_valid,
  input  logic [4:0]    arr_kept,
  input  logic [3:0]    arr_bin,
  input  logic          arr_error,
  input  logic          arr_overflow,
  input  logic          arr_token,
  input  logic          arr_set,
  input  logic [4:0]    arr_last_slot,
  input  logic [575:0]  head_words,
  input  logic [1023:0] tile_res,
  input  logic [231:0]  shadow_head4,
  input  logic [28:0]   shadow_head5,
  input  logic [127:0]  shadow_thresholds,
  output logic          dec_valid,
  output logic [15:0]   dec_word,
  output logic          token_done
);

  // score at step 26, decision at step 27
  localparam int DECISION_STEP = 27;

  // the output register loads at arr_valid + LATENCY - ARR_LATENCY - 1 + s_last
  localparam int BASE_WAIT = tag_pkg::LATENCY - tag_pkg::ARR_LATENCY - DECISION_STEP - 2;

  logic [27:1]      step;
  logic [27:1]      step_next;
  logic             back_load;
  logic             jet_token;
  logic             descriptor_clk;
  logic [3:0]       jet_bin;
  logic             jet_error;
  logic             jet_overflow;
  logic             jet_set;
  logic [4:0]       jet_last_slot;
  logic             back_clk;
  logic             back_token;
  logic [3:0]       back_bin;
  logic             back_error;
  logic             back_overflow;
  logic             back_set;
  logic [4:0]       back_last_slot;
  logic [11:0]      channel_sum;
  logic [7:0]       score;
  logic             decide;
  logic             threshold_load;
  logic [15:0]      decision;

  // one-hot step, bit s set s edges after the arr_valid edge
  // Steps 25 to 27 overlap the next jet's first steps, so they shift on
  // without the restart. Every select and enable is decoded from step_next
  // into a register, one cycle ahead of its use. step_next is all zero in
  // reset, which also resets those registers.
  always_comb begin
    step_next = '0;
    if (!core_rst) begin
      step_next[1] = arr_valid;
      step_next[24:2] = step[23:1] & {23{~arr_valid}};
      step_next[27:25] = step[26:24];
    end
  end

  always_ff @(posedge core_clk) begin
    step <= step_next;
  end

  assign back_load = step[24];
  assign decide = step[DECISION_STEP];
  assign threshold_load = step[DECISION_STEP - 1] & back_token;

  // jet descriptor
  clock_gate u_descriptor_gate (
    .clk         (core_clk),
    .enable      (arr_valid),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    jet_bin <= arr_bin;
    jet_error <= arr_error;
    jet_overflow <= arr_overflow;
    jet_set <= arr_set;
    jet_last_slot <= arr_last_slot;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      jet_token <= 1'b0;
    end else if (arr_valid) begin
      jet_token <= arr_token;
    end
  end

  // descriptor of the jet in the tail
  clock_gate u_back_gate (
    .clk         (core_clk),
    .enable      (back_load),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_bin <= jet_bin;
    back_error <= jet_error;
    back_overflow <= jet_overflow;
    back_set <= jet_set;
    back_last_slot <= jet_last_slot;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      back_token <= 1'b0;
    end else if (back_load) begin
      back_token <= jet_token;
    end
  end

  head_pool u_pool (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .step_next   (step_next[24:1]),
    .arr_valid   (arr_valid),
    .arr_kept    (arr_kept),
    .tile_res    (tile_res),
    .channel_sum (channel_sum)
  );

  head_dense u_dense (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .step_next    (step_next[26:1]),
    .arr_valid    (arr_valid),
    .arr_token    (arr_token),
    .head_words   (head_words),
    .shadow_head4 (shadow_head4),
    .shadow_head5 (shadow_head5),
    .channel_sum  (channel_sum),
    .score        (score)
  );

  head_decide u_decide (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .threshold_load    (threshold_load),
    .decide            (decide),
    .shadow_thresholds (shadow_thresholds),
    .score             (score),
    .jet_bin           (back_bin),
    .jet_set           (back_set),
    .jet_overflow      (back_overflow),
    .jet_error         (back_error),
    .jet_token         (back_token),
    .decision          (decision),
    .token_done        (token_done)
  );

  head_output #(
    .BASE_WAIT (BASE_WAIT)
  ) u_output (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .write     (decide),
    .word      (decision),
    .last_slot (back_last_slot),
    .dec_valid (dec_valid),
    .dec_word  (dec_word)
  );

endmodule
