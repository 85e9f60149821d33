module fe_input
  import tag_pkg::CROSSING_SLOTS;
  import tag_pkg::POSITIONS;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        jet_valid,
  input  logic [43:0] jet_data,
  input  logic        swap,
  input  logic        cur_set,
  output logic        sort_insert,
  output logic        sort_clear,
  output logic [15:0] sort_pt,
  output logic [11:0] sort_eta,
  output logic [11:0] sort_phi,
  output logic [2:0]  sort_type,
  output logic        jet_closed,
  output logic [4:0]  jet_constituents,
  output logic [4:0]  jet_last_slot,
  output logic [3:0]  jet_bin,
  output logic        jet_error,
  output logic        jet_overflow,
  output logic        jet_token,
  output logic        jet_set,
  output logic [7:0]  drop_headers,
  output logic [7:0]  drop_constituents
);

  logic        word_valid;
  logic [43:0] word;
  logic        is_header;
  logic        header_accept;
  logic        header_drop;
  logic        constituent_accept;
  logic        constituent_drop;
  logic        crossing_open;
  logic        header_dropped;
  logic [4:0]  slot;
  logic        token_wait;
  logic [11:0] centroid_eta;
  logic [11:0] centroid_phi;
  logic [4:0]  header_count;
  logic [3:0]  mass_bin;
  logic [12:0] eta_diff;
  logic [11:0] eta_sat;
  logic [11:0] phi_diff;
  logic        header_clk;
  logic        count_clk;
  logic        sort_clk;

  // port register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= jet_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (jet_valid) begin
      word <= jet_data;
    end
  end

  // decode
  assign is_header          = word[43];
  assign header_accept      = word_valid & is_header & ~crossing_open;
  assign header_drop        = word_valid & is_header & crossing_open;
  assign constituent_accept = word_valid & ~is_header & crossing_open & ~header_dropped;
  assign constituent_drop   = word_valid & ~is_header & ~(crossing_open & ~header_dropped);

  // crossing
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      crossing_open  <= 1'b0;
      header_dropped <= 1'b0;
      slot           <= '0;
      jet_closed     <= 1'b0;
    end else begin
      jet_closed <= crossing_open & (slot == 5'(CROSSING_SLOTS));
      if (header_accept) begin
        crossing_open  <= 1'b1;
        header_dropped <= 1'b0;
        slot           <= 5'd1;
      end else if (crossing_open) begin
        slot <= slot + 5'd1;
        if (slot == 5'(CROSSING_SLOTS)) begin
          crossing_open <= 1'b0;
        end
        if (header_drop) begin
          header_dropped <= 1'b1;
        end
      end
    end
  end

  // token waiting for the first header after a swap
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      token_wait <= 1'b0;
    end else if (header_accept) begin
      token_wait <= 1'b0;
    end else if (swap) begin
      token_wait <= 1'b1;
    end
  end

  // mass bin of 16 GeV, from mass bits 13:6
  assign mass_bin = (word[18:15] != 4'd0) ? 4'd15 : word[14:11];

  clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (header_accept),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    centroid_eta <= word[42:31];
    centroid_phi <= word[30:19];
    header_count <= word[4:0];
    jet_bin      <= mass_bin;
    jet_token    <= swap | token_wait;
    jet_set      <= cur_set;
  end

  // constituent count and last slot
  clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (header_accept | constituent_accept),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (header_accept) begin
      jet_constituents <= '0;
      jet_last_slot    <= '0;
    end else begin
      jet_constituents <= jet_constituents + 5'd1;
      jet_last_slot    <= slot;
    end
  end

  assign jet_error    = (jet_constituents != header_count) | (header_count > 5'(CROSSING_SLOTS));
  assign jet_overflow = jet_constituents > 5'(POSITIONS);

  // centroid subtraction
  assign eta_diff = {word[26], word[26:15]} - {centroid_eta[11], centroid_eta};
  assign eta_sat  = (eta_diff[12] == eta_diff[11]) ? eta_diff[11:0] : {eta_diff[12], {11{~eta_diff[12]}}};
  assign phi_diff = word[14:3] - centroid_phi;

  // sorter input register
  clock_gate u_sort_gate (
    .clk         (core_clk),
    .enable      (constituent_accept),
    .test_enable (scan_en),
    .gated_clk   (sort_clk)
  );

  always_ff @(posedge sort_clk) begin
    sort_pt   <= word[42:27];
    sort_eta  <= eta_sat;
    sort_phi  <= phi_diff;
    sort_type <= word[2:0];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sort_insert <= 1'b0;
      sort_clear  <= 1'b0;
    end else begin
      sort_insert <= constituent_accept;
      sort_clear  <= header_accept;
    end
  end

  // drop counters
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_headers <= '0;
    end else if (header_drop & (drop_headers != 8'hff)) begin
      drop_headers <= drop_headers + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_constituents <= '0;
    end else if (constituent_drop & (drop_constituents != 8'hff)) begin
      drop_constituents <= drop_constituents + 8'd1;
    end
  end

endmodule
