module tag_frontend
  import tag_pkg::CROSSING_SLOTS;
  import tag_pkg::FE_LATENCY;
  import tag_pkg::POSITIONS;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         jet_valid,
  input  logic [43:0]  jet_data,
  input  logic         swap,
  input  logic         cur_set,
  input  logic [11:0]  shadow_feat_shift,
  output logic         fe_valid,
  output logic [511:0] fe_feat,
  output logic [4:0]   fe_kept,
  output logic [3:0]   fe_bin,
  output logic         fe_error,
  output logic         fe_overflow,
  output logic         fe_token,
  output logic         fe_set,
  output logic [4:0]   fe_last_slot,
  output logic [7:0]   drop_headers,
  output logic [7:0]   drop_constituents
);

  // steps after the crossing closes
  localparam int LOAD_STEP   = 0;
  localparam int TURN_FIRST  = 1;
  localparam int TURN_LAST   = 2;
  localparam int STEER_FIRST = 3;
  localparam int STEER_LAST  = 14;
  localparam int SCALE_STEP  = 15;

  // the load step is at edge h + 27 for a header sampled at edge h, and the
  // output register must take the features one edge before the hand-over
  localparam int OUT_STEP = FE_LATENCY - CROSSING_SLOTS - 4;

  logic                       sort_insert;
  logic                       sort_clear;
  logic [15:0]                sort_pt;
  logic [11:0]                sort_eta;
  logic [11:0]                sort_phi;
  logic [2:0]                 sort_type;
  logic                       jet_closed;
  logic [4:0]                 jet_constituents;
  logic [4:0]                 jet_last_slot;
  logic [3:0]                 jet_bin;
  logic                       jet_error;
  logic                       jet_overflow;
  logic                       jet_token;
  logic                       jet_set;
  logic [POSITIONS-1:0][15:0] list_pt;
  logic [POSITIONS-1:0][11:0] list_eta;
  logic [POSITIONS-1:0][11:0] list_phi;
  logic [POSITIONS-1:0][2:0]  list_type;
  logic [POSITIONS-1:0][13:0] cordic_x;
  logic [POSITIONS-1:0][13:0] cordic_y;
  logic [4:0]                 step;
  logic [4:0]                 step_next;
  logic                       busy;
  logic                       run_next;
  logic                       load_next;
  logic                       op_load;
  logic                       op_turn;
  logic                       op_steer;
  logic                       op_scale;
  logic                       op_out;
  logic [3:0]                 shift_x;
  logic [3:0]                 shift_y;
  logic [4:0]                 info_kept;
  logic [3:0]                 info_bin;
  logic                       info_error;
  logic                       info_overflow;
  logic                       info_token;
  logic                       info_set;
  logic [4:0]                 info_last_slot;
  logic                       rotate;
  logic                       negate;
  logic [3:0]                 shift_pt;
  logic [3:0]                 shift_eta;
  logic [3:0]                 shift_phi;
  logic [3:0]                 group_kept;
  logic                       pt_work;
  logic [3:0]                 pt_enable;
  logic                       info_clk;
  logic                       load_clk;
  logic                       shift_clk;
  logic                       out_clk;

  fe_input u_input (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .jet_valid         (jet_valid),
    .jet_data          (jet_data),
    .swap              (swap),
    .cur_set           (cur_set),
    .sort_insert       (sort_insert),
    .sort_clear        (sort_clear),
    .sort_pt           (sort_pt),
    .sort_eta          (sort_eta),
    .sort_phi          (sort_phi),
    .sort_type         (sort_type),
    .jet_closed        (jet_closed),
    .jet_constituents  (jet_constituents),
    .jet_last_slot     (jet_last_slot),
    .jet_bin           (jet_bin),
    .jet_error         (jet_error),
    .jet_overflow      (jet_overflow),
    .jet_token         (jet_token),
    .jet_set           (jet_set),
    .drop_headers      (drop_headers),
    .drop_constituents (drop_constituents)
  );

  fe_sorter u_sorter (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .insert   (sort_insert),
    .clear    (sort_clear),
    .new_pt   (sort_pt),
    .new_eta  (sort_eta),
    .new_phi  (sort_phi),
    .new_type (sort_type),
    .pt       (list_pt),
    .eta      (list_eta),
    .phi      (list_phi),
    .kind     (list_type)
  );

  // step sequence
  assign step_next = jet_closed ? 5'd0 : step + 5'd1;
  assign run_next  = jet_closed | (busy & (step != 5'(OUT_STEP)));
  assign load_next = run_next & (step_next == 5'(LOAD_STEP));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy     <= 1'b0;
      step     <= '0;
      op_load  <= 1'b0;
      op_turn  <= 1'b0;
      op_steer <= 1'b0;
      op_scale <= 1'b0;
      op_out   <= 1'b0;
    end else begin
      busy     <= run_next;
      op_load  <= load_next;
      op_turn  <= run_next & (step_next >= 5'(TURN_FIRST)) & (step_next <= 5'(TURN_LAST));
      op_steer <= run_next & (step_next >= 5'(STEER_FIRST)) & (step_next <= 5'(STEER_LAST));
      op_scale <= run_next & (step_next == 5'(SCALE_STEP));
      op_out   <= run_next & (step_next == 5'(OUT_STEP));
      if (run_next) begin
        step <= step_next;
      end
    end
  end

  // shift amounts of the lead lane
  always_ff @(posedge core_clk) begin
    if (run_next & (step_next >= 5'(STEER_FIRST)) & (step_next <= 5'(STEER_LAST))) begin
      shift_x <= 4'(step_next - 5'(STEER_FIRST));
      shift_y <= 4'(step_next - 5'(STEER_FIRST));
    end else if (run_next & (step_next == 5'(SCALE_STEP))) begin
      shift_x <= shift_phi;
      shift_y <= shift_eta;
    end else begin
      shift_x <= '0;
      shift_y <= '0;
    end
  end

  // jet held for processing while the next crossing fills
  clock_gate u_info_gate (
    .clk         (core_clk),
    .enable      (jet_closed),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_kept      <= (jet_constituents > 5'(POSITIONS)) ? 5'(POSITIONS) : jet_constituents;
    info_bin       <= jet_bin;
    info_error     <= jet_error;
    info_overflow  <= jet_overflow;
    info_token     <= jet_token;
    info_set       <= jet_set;
    info_last_slot <= jet_last_slot;
  end

  // rotation flags
  assign rotate = info_kept > 5'd1;

  clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (op_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    negate <= rotate & list_eta[1][11];
  end

  // the shadow shifts belong to the ring clock but stay still while a swap runs,
  // so the first jet of a new set copies them without a synchronizer
  clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (op_load & info_token),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_pt  <= shadow_feat_shift[3:0];
    shift_eta <= shadow_feat_shift[7:4];
    shift_phi <= shadow_feat_shift[11:8];
  end

  // lane groups of four positions, clocked only when they hold kept positions
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_kept[g] = info_kept > 5'(4 * g);
    assign pt_enable[g]  = pt_work & group_kept[g];
  end

  assign pt_work = op_load | (busy & (step <= {1'b0, shift_pt}));

  fe_cordic u_cordic (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .group_kept   (group_kept),
    .rotate       (rotate),
    .negate       (negate),
    .load_next    (load_next),
    .load         (op_load),
    .turn         (op_turn),
    .steer        (op_steer),
    .scale        (op_scale),
    .shift_x      (shift_x),
    .shift_y      (shift_y),
    .init_eta     (list_eta),
    .init_phi     (list_phi),
    .x            (cordic_x),
    .y            (cordic_y)
  );

  // output register
  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (op_out & ~core_rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  fe_features u_features (
    .core_clk     (core_clk),
    .load_clk     (load_clk),
    .out_clk      (out_clk),
    .scan_en      (scan_en),
    .group_enable (pt_enable),
    .load         (op_load),
    .init_pt      (list_pt),
    .init_type    (list_type),
    .eta_scaled   (cordic_y),
    .phi_scaled   (cordic_x),
    .kept         (info_kept),
    .feat         (fe_feat)
  );

  always_ff @(posedge out_clk) begin
    fe_kept      <= info_kept;
    fe_bin       <= info_bin;
    fe_error     <= info_error;
    fe_overflow  <= info_overflow;
    fe_token     <= info_token;
    fe_set       <= info_set;
    fe_last_slot <= info_last_slot;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fe_valid <= 1'b0;
    end else begin
      fe_valid <= op_out;
    end
  end

endmodule
