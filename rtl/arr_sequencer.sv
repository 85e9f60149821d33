module arr_sequencer (
  input  logic        clk,
  input  logic        rst,

  input  logic        fe_valid,
  input  logic [4:0]  fe_kept,
  input  logic [3:0]  fe_bin,
  input  logic        fe_error,
  input  logic        fe_overflow,
  input  logic        fe_token,
  input  logic        fe_set,
  input  logic [4:0]  fe_last_slot,

  output logic        conv_load,
  output logic        read_enable,
  output logic        read_bank,
  output logic [5:0]  read_address,
  output logic [6:0]  word_op,
  output logic [2:0]  word_param,
  output logic        word_memory,
  output logic        word_west,
  output logic        word_east,
  output logic [2:0]  head_load,
  output logic        handover,
  output logic [15:0] tile_open,

  output logic        arr_valid,
  output logic [4:0]  arr_kept,
  output logic [3:0]  arr_bin,
  output logic        arr_error,
  output logic        arr_overflow,
  output logic        arr_token,
  output logic        arr_set,
  output logic [4:0]  arr_last_slot
);

  import tag_pkg::*;

  // frame layout, by bus word
  localparam int LAST_SLOT = HEADER_SPACING - 1;
  localparam int L1_FIRST = 1;
  localparam int L2_PARAM = L1_FIRST + STEPS_L1;
  localparam int L2_FIRST = L2_PARAM + 2;
  localparam int L3_PARAM = L2_FIRST + STEPS_L23;
  localparam int L3_FIRST = L3_PARAM + 2;
  localparam int MAC_END = L3_FIRST + STEPS_L23;
  localparam int RESULT_SLOT = MAC_END + 1;

  // With three groups the layer 3 MAC words run to the last slot of the
  // frame, so the head words are read around the layer 2 and 3 parameter
  // words and staged until the hand-over.
  localparam int HEAD_SLOT_60 = (GROUPS == 3) ? L2_PARAM : MAC_END;
  localparam int HEAD_SLOT_61 = HEAD_SLOT_60 + 1;
  localparam int HEAD_SLOT_62 = (GROUPS == 3) ? L3_PARAM : MAC_END + 2;

  // A word decoded in frame cycle c is in the tile's input register in cycle
  // c + 4, and the features arrive with word 0. The tile clock runs from the
  // edge before ft_valid to the edge that writes the results.
  localparam int TILE_DELAY = 4;
  localparam int GATE_FIRST = TILE_DELAY - 3;
  localparam int GATE_LAST = RESULT_SLOT + TILE_DELAY - 1;
  localparam int TAIL_GATE_LAST = GATE_LAST - HEADER_SPACING;

  // arr_valid is sampled ARR_LATENCY - FE_LATENCY edges after fe_valid
  localparam int VALID_TAIL = ARR_LATENCY - FE_LATENCY - HEADER_SPACING - 2;

  typedef struct packed {
    logic       mac;
    logic [2:0] param;
    logic [2:0] head;
    logic [1:0] layer;
    logic [2:0] step;
    logic [5:0] address;
  } word_t;

  function automatic word_t decode(input int slot);
    word_t word;
    word = '0;
    if (slot == 0) begin
      word.param = 3'b001;
      word.layer = 2'd1;
    end
    if (slot >= L1_FIRST && slot < L2_PARAM) begin
      word.mac = 1'b1;
      word.layer = 2'd1;
      word.step = 3'(slot - L1_FIRST);
      word.address = 6'(ADDR_L1 + slot - L1_FIRST);
    end
    if (slot == L2_PARAM) begin
      word.param = 3'b010;
      word.layer = 2'd2;
    end
    if (slot >= L2_FIRST && slot < L3_PARAM) begin
      word.mac = 1'b1;
      word.layer = 2'd2;
      word.step = 3'(slot - L2_FIRST);
      word.address = 6'(ADDR_L2 + slot - L2_FIRST);
    end
    if (slot == L3_PARAM) begin
      word.param = 3'b100;
      word.layer = 2'd3;
    end
    if (slot >= L3_FIRST && slot < MAC_END) begin
      word.mac = 1'b1;
      word.layer = 2'd3;
      word.step = 3'(slot - L3_FIRST);
      word.address = 6'(ADDR_L3 + slot - L3_FIRST);
    end
    if (slot == HEAD_SLOT_60) begin
      word.head = 3'b001;
      word.address = 6'(ADDR_HEAD);
    end
    if (slot == HEAD_SLOT_61) begin
      word.head = 3'b010;
      word.address = 6'(ADDR_HEAD + 1);
    end
    if (slot == HEAD_SLOT_62) begin
      word.head = 3'b100;
      word.address = 6'(ADDR_HEAD + 2);
    end
    return word;
  endfunction

  function automatic logic [15:0] kept_mask(input logic [4:0] count);
    logic [15:0] mask;
    for (int n = 0; n < 16; n++) begin
      mask[n] = 5'(n) < count;
    end
    return mask;
  endfunction

  logic        frame_active;
  logic [4:0]  slot;
  logic [4:0]  kept;
  logic        set;
  logic        token;
  logic [3:0]  bin;
  logic        error;
  logic        overflow;
  logic [4:0]  last_slot;

  logic        tail_active;
  logic [4:0]  tail_count;

  word_t       request;
  word_t       current;
  logic        kept_any;
  logic        kept_east;
  logic        next_read;
  logic        bus_word;
  logic [1:0]  kind;
  logic        frame_gate;
  logic        tail_gate;

  // frame counter
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
    end else if (fe_valid) begin
      frame_active <= 1'b1;
    end else if (slot == 5'(LAST_SLOT)) begin
      frame_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fe_valid) begin
      slot <= '0;
    end else if (frame_active) begin
      slot <= slot + 5'd1;
    end
  end

  // The distribution in the south band loads the same count. Synthesis
  // would merge the two registers and send this one's loads across the
  // tile row, so the block is kept.
  (* keep *)
  always_ff @(posedge clk) begin
    if (fe_valid) begin
      kept <= fe_kept;
      set <= fe_set;
      token <= fe_token;
      bin <= fe_bin;
      error <= fe_error;
      overflow <= fe_overflow;
      last_slot <= fe_last_slot;
    end
  end

  assign kept_any = kept != 5'd0;
  assign kept_east = kept > 5'd8;

  // active parameters, copied as the token's frame starts
  assign conv_load = frame_active & (slot == 5'd0) & token;

  // memory request, one word ahead of the bus stage
  assign request = decode(int'(slot) + 1);
  assign next_read = frame_active & ((request.mac & kept_any) | (request.head != 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= next_read;
    end
  end

  always_ff @(posedge clk) begin
    if (next_read) begin
      read_bank <= set;
      read_address <= request.address;
    end
  end

  // bus stage
  assign current = decode(int'(slot));
  assign bus_word = frame_active & kept_any & (current.mac | (current.param != 3'd0));
  assign kind = current.mac ? OP_MAC : OP_PARAM;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_op <= '0;
      word_param <= '0;
      word_memory <= 1'b0;
      word_west <= 1'b0;
      word_east <= 1'b0;
      head_load <= '0;
    end else begin
      word_op <= bus_word ? {current.step, current.layer, kind} : {5'd0, OP_IDLE};
      word_param <= bus_word ? current.param : 3'd0;
      word_memory <= bus_word & current.mac;
      word_west <= bus_word;
      word_east <= bus_word & kept_east;
      head_load <= frame_active ? current.head : 3'd0;
    end
  end

  // hand-over and tail
  assign handover = frame_active & (slot == 5'(LAST_SLOT));

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_active <= 1'b0;
    end else if (handover) begin
      tail_active <= 1'b1;
    end else if (tail_count == 5'(VALID_TAIL)) begin
      tail_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      tail_count <= '0;
    end else if (tail_active) begin
      tail_count <= tail_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arr_valid <= 1'b0;
    end else begin
      arr_valid <= tail_active & (tail_count == 5'(VALID_TAIL));
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      arr_kept <= kept;
      arr_bin <= bin;
      arr_error <= error;
      arr_overflow <= overflow;
      arr_token <= token;
      arr_set <= set;
      arr_last_slot <= last_slot;
    end
  end

  // Tile clocks. With 24 lanes the results of a jet are written after its
  // frame has ended, so the tail keeps that jet's tiles running while the
  // next frame opens its own.
  assign frame_gate = frame_active & (int'(slot) >= GATE_FIRST) & (int'(slot) <= GATE_LAST);
  assign tail_gate = (TAIL_GATE_LAST >= 0) & tail_active & (int'(tail_count) <= TAIL_GATE_LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= '0;
    end else begin
      tile_open <= ({16{frame_gate}} & kept_mask(kept)) | ({16{tail_gate}} & kept_mask(arr_kept));
    end
  end

endmodule
