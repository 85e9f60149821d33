module head_dense (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic [4:0]   step,
  input  logic [1:0]   tail,
  input  logic         arr_valid,
  input  logic         arr_token,
  input  logic [575:0] head_words,
  input  logic [231:0] shadow_head4,
  input  logic [28:0]  shadow_head5,
  input  logic [11:0]  channel_sum,
  output logic [7:0]   score
);

  logic [231:0]  head4;
  logic [28:0]   head5;
  logic [63:0]   weight5;
  logic [11:0]   factor;
  logic [11:0]   factor_next;
  logic [63:0]   operand_next;
  logic [7:0]    lane0_operand;
  logic [63:8]   lane_operand;
  logic [63:0]   operand;
  logic [19:0]   lane0_product;
  logic [159:20] lane_product;
  logic [159:0]  product;
  logic [191:0]  lane_addend;
  logic [23:0]   lane0_accumulator;
  logic [191:24] lane_accumulator;
  logic [191:0]  accumulator;
  logic [23:0]   requant_value;
  logic [7:0]    requant_scale;
  logic [4:0]    requant_shift;
  logic [7:0]    requant_result;

  logic       pool_phase;
  logic       layer5_phase;
  logic       factor_load;
  logic       operand_load;
  logic       operand0_load;
  logic       product_load;
  logic       product0_load;
  logic       accumulate_load;
  logic       accumulate0_load;
  logic       layer4_open;
  logic       layer5_open;
  logic       requant_layer5;
  logic       requant_load;
  logic       multiply_load;
  logic [2:0] input_channel;
  logic [2:0] layer5_channel;
  logic [2:0] requant_channel;

  logic parameter_clk;
  logic weight5_clk;
  logic factor_clk;
  logic operand_clk;
  logic operand0_clk;
  logic product_clk;
  logic product0_clk;
  logic accumulate_clk;
  logic accumulate0_clk;
  logic requant_clk;

  // schedule, a load at step s happens s edges after the arr_valid edge
  // and tail t stands for step 24 + t
  assign pool_phase = (step >= 5'd2) & (step <= 5'd9);
  assign layer5_phase = (step >= 5'd14) & (step <= 5'd21);
  assign factor_load = pool_phase | layer5_phase | (tail == 2'd2);
  assign operand_load = pool_phase;
  assign operand0_load = pool_phase | layer5_phase;
  assign product_load = (step >= 5'd3) & (step <= 5'd10);
  assign product0_load = product_load | ((step >= 5'd15) & (step <= 5'd22));
  assign accumulate_load = (step >= 5'd4) & (step <= 5'd11);
  assign accumulate0_load = accumulate_load | ((step >= 5'd16) & (step <= 5'd23));
  assign layer4_open = (step == 5'd4);
  assign layer5_open = (step == 5'd16);
  assign requant_layer5 = (step == 5'd24);
  assign requant_load = ((step >= 5'd12) & (step <= 5'd19)) | requant_layer5;
  assign multiply_load = ((step >= 5'd13) & (step <= 5'd20)) | (tail == 2'd1);

  assign input_channel = step[2:0] - 3'd2;
  assign layer5_channel = step[2:0] - 3'd6;
  assign requant_channel = requant_layer5 ? 3'd0 : step[2:0] - 3'd4;

  // active head parameters
  // the shadow registers are on ring_clk and hold still while the token is
  // in flight, so the load enable is the only logic on this crossing
  clock_gate u_parameter_gate (
    .clk         (core_clk),
    .enable      (arr_valid & arr_token),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    head4 <= shadow_head4;
    head5 <= shadow_head5;
  end

  // layer 5 weights of the jet
  // layer 4 reads its weights straight from head_words, which hold until
  // step 10, while layer 5 needs them until step 21
  clock_gate u_weight5_gate (
    .clk         (core_clk),
    .enable      (arr_valid),
    .test_enable (scan_en),
    .gated_clk   (weight5_clk)
  );

  always_ff @(posedge weight5_clk) begin
    weight5 <= head_words[575:512];
  end

  // multiplier input, pool sums, then layer 4 outputs, then the score
  assign factor_next = pool_phase ? channel_sum : {4'd0, requant_result};

  clock_gate u_factor_gate (
    .clk         (core_clk),
    .enable      (factor_load),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor <= factor_next;
  end

  // the next jet's first pool sum can load factor at the very edge that
  // takes the decision, which still reads the score
  assign score = factor[7:0];

  // weights of one input channel for the eight lanes, lane 0 also takes layer 5
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      operand_next[8*o +: 8] = head_words[64*o + 8*input_channel +: 8];
    end
    if (layer5_phase) begin
      operand_next[7:0] = weight5[8*layer5_channel +: 8];
    end
  end

  clock_gate u_operand_gate (
    .clk         (core_clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_operand0_gate (
    .clk         (core_clk),
    .enable      (operand0_load),
    .test_enable (scan_en),
    .gated_clk   (operand0_clk)
  );

  always_ff @(posedge operand_clk) begin
    lane_operand <= operand_next[63:8];
  end

  always_ff @(posedge operand0_clk) begin
    lane0_operand <= operand_next[7:0];
  end

  assign operand = {lane_operand, lane0_operand};

  // lane products
  clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_product0_gate (
    .clk         (core_clk),
    .enable      (product0_load),
    .test_enable (scan_en),
    .gated_clk   (product0_clk)
  );

  always_ff @(posedge product0_clk) begin
    lane0_product <= $signed({1'b0, factor}) * $signed(operand[7:0]);
  end

  always_ff @(posedge product_clk) begin
    for (int o = 1; o < 8; o++) begin
      lane_product[20*o +: 20] <= $signed({1'b0, factor}) * $signed(operand[8*o +: 8]);
    end
  end

  assign product = {lane_product, lane0_product};

  // lane sums, one per layer 4 output channel
  // lane 0 runs layer 5 once its layer 4 sum has gone to the requantizer
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      if (layer4_open) begin
        lane_addend[24*o +: 24] = 24'($signed(head4[29*o +: 16]));
      end else begin
        lane_addend[24*o +: 24] = accumulator[24*o +: 24];
      end
    end
    if (layer5_open) begin
      lane_addend[23:0] = 24'($signed(head5[15:0]));
    end
  end

  clock_gate u_accumulate_gate (
    .clk         (core_clk),
    .enable      (accumulate_load),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  clock_gate u_accumulate0_gate (
    .clk         (core_clk),
    .enable      (accumulate0_load),
    .test_enable (scan_en),
    .gated_clk   (accumulate0_clk)
  );

  always_ff @(posedge accumulate0_clk) begin
    lane0_accumulator <= lane_addend[23:0] + 24'($signed(product[19:0]));
  end

  always_ff @(posedge accumulate_clk) begin
    for (int o = 1; o < 8; o++) begin
      lane_accumulator[24*o +: 24] <= lane_addend[24*o +: 24] + 24'($signed(product[20*o +: 20]));
    end
  end

  assign accumulator = {lane_accumulator, lane0_accumulator};

  // requantizer input, layer 4 channels in turn, then the layer 5 sum
  clock_gate u_requant_gate (
    .clk         (core_clk),
    .enable      (requant_load),
    .test_enable (scan_en),
    .gated_clk   (requant_clk)
  );

  always_ff @(posedge requant_clk) begin
    requant_value <= accumulator[24*requant_channel +: 24];
    if (requant_layer5) begin
      requant_scale <= head5[23:16];
      requant_shift <= head5[28:24];
    end else begin
      requant_scale <= head4[29*requant_channel + 16 +: 8];
      requant_shift <= head4[29*requant_channel + 24 +: 5];
    end
  end

  head_requant u_requant (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .multiply_load (multiply_load),
    .value         (requant_value),
    .scale         (requant_scale),
    .shift         (requant_shift),
    .result        (requant_result)
  );

endmodule
