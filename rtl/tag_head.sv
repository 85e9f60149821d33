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

  logic [4:0]       step;
  logic [1:0]       tail;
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

  // step counter, 1 after the edge that samples arr_valid
  // it stops at step 24 because the next arr_valid edge can come at step 25
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      step <= 5'd0;
    end else if (arr_valid) begin
      step <= 5'd1;
    end else if (step == 5'd24) begin
      step <= 5'd0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  // tail counter for steps 25 to 27, which overlap the next jet's first steps
  assign back_load = (step == 5'd24);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tail <= 2'd0;
    end else if (back_load) begin
      tail <= 2'd1;
    end else if (tail != 2'd0) begin
      tail <= tail + 2'd1;
    end
  end

  assign decide = (tail == 2'(DECISION_STEP - 24));
  assign threshold_load = (tail == 2'(DECISION_STEP - 25)) & back_token;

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
    .scan_en     (scan_en),
    .step        (step),
    .arr_valid   (arr_valid),
    .arr_kept    (arr_kept),
    .tile_res    (tile_res),
    .channel_sum (channel_sum)
  );

  head_dense u_dense (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .step         (step),
    .tail         (tail),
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
