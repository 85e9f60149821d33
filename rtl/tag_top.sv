module tag_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        jet_valid,
  input  logic [43:0] jet_data,
  output logic        dec_valid,
  output logic [15:0] dec_word,
  input  logic        ctl_run_boundary,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  logic                 core_rst;
  logic                 ring_rst;

  logic                 fe_valid;
  logic [511:0]         fe_feat;
  logic [4:0]           fe_kept;
  logic [3:0]           fe_bin;
  logic                 fe_error;
  logic                 fe_overflow;
  logic                 fe_token;
  logic                 fe_set;
  logic [4:0]           fe_last_slot;
  logic [7:0]           drop_headers;
  logic [7:0]           drop_constituents;

  logic                 swap;
  logic                 cur_set;
  logic                 sram_en;
  logic                 sram_we;
  logic [5:0]           sram_addr;
  logic [255:0]         sram_wdata;
  logic [255:0]         sram_rdata;
  logic [695:0]         shadow_conv;
  logic [231:0]         shadow_head4;
  logic [28:0]          shadow_head5;
  logic [127:0]         shadow_thresholds;
  logic [11:0]          shadow_feat_shift;
  logic                 token_done;

  logic                 conv_load;
  logic                 read_enable;
  logic                 read_bank;
  logic [5:0]           read_address;
  logic [255:0]         memory_data;
  logic [6:0]           word_op;
  logic [2:0]           word_param;
  logic                 word_memory;
  logic                 word_west;
  logic                 word_east;
  logic [2:0]           head_load;
  logic                 handover;
  logic [15:0]          tile_open;

  logic                 arr_valid;
  logic [4:0]           arr_kept;
  logic [3:0]           arr_bin;
  logic                 arr_error;
  logic                 arr_overflow;
  logic                 arr_token;
  logic                 arr_set;
  logic [4:0]           arr_last_slot;
  logic [575:0]         head_words;

  logic [6:0]           west_op;
  logic [255:0]         west_data;
  logic [6:0]           east_op;
  logic [255:0]         east_data;

  logic [15:0]          ft_valid;
  logic [15:0]          ft_kept;
  logic [15:0]          ft_east_kept;
  logic [511:0]         ft_data;

  logic [15:0]          tile_rst_n;
  logic [15:0]          tile_clk;
  logic [1023:0]        tile_res;
  logic [15:1][63:0]    tile_west_out;
  logic [14:0][63:0]    tile_east_out;
  logic [15:0]          tile_scan_out;

  // resets
  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  // front end
  tag_frontend u_frontend (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .jet_valid         (jet_valid),
    .jet_data          (jet_data),
    .swap              (swap),
    .cur_set           (cur_set),
    .shadow_feat_shift (shadow_feat_shift),
    .fe_valid          (fe_valid),
    .fe_feat           (fe_feat),
    .fe_kept           (fe_kept),
    .fe_bin            (fe_bin),
    .fe_error          (fe_error),
    .fe_overflow       (fe_overflow),
    .fe_token          (fe_token),
    .fe_set            (fe_set),
    .fe_last_slot      (fe_last_slot),
    .drop_headers      (drop_headers),
    .drop_constituents (drop_constituents)
  );

  // ring and configuration
  tag_config u_config (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .ctl_run_boundary  (ctl_run_boundary),
    .drop_headers      (drop_headers),
    .drop_constituents (drop_constituents),
    .token_done        (token_done),
    .swap              (swap),
    .cur_set           (cur_set),
    .swap_pending      (),
    .swap_running      (),
    .sram_en           (sram_en),
    .sram_we           (sram_we),
    .sram_addr         (sram_addr),
    .sram_wdata        (sram_wdata),
    .sram_rdata        (sram_rdata),
    .shadow_conv       (shadow_conv),
    .shadow_head4      (shadow_head4),
    .shadow_head5      (shadow_head5),
    .shadow_thresholds (shadow_thresholds),
    .shadow_feat_shift (shadow_feat_shift)
  );

  // weight memories
  weight_memory u_weights (
    .clk          (core_clk),
    .read_enable  (read_enable),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_data    (memory_data),
    .cur_set      (cur_set),
    .sram_en      (sram_en),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .sram_rdata   (sram_rdata)
  );

  // array sequencer
  arr_sequencer u_sequencer (
    .clk           (core_clk),
    .rst           (core_rst),
    .fe_valid      (fe_valid),
    .fe_kept       (fe_kept),
    .fe_bin        (fe_bin),
    .fe_error      (fe_error),
    .fe_overflow   (fe_overflow),
    .fe_token      (fe_token),
    .fe_set        (fe_set),
    .fe_last_slot  (fe_last_slot),
    .conv_load     (conv_load),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .word_op       (word_op),
    .word_param    (word_param),
    .word_memory   (word_memory),
    .word_west     (word_west),
    .word_east     (word_east),
    .head_load     (head_load),
    .handover      (handover),
    .tile_open     (tile_open),
    .arr_valid     (arr_valid),
    .arr_kept      (arr_kept),
    .arr_bin       (arr_bin),
    .arr_error     (arr_error),
    .arr_overflow  (arr_overflow),
    .arr_token     (arr_token),
    .arr_set       (arr_set),
    .arr_last_slot (arr_last_slot)
  );

  // broadcast bus
  arr_broadcast u_broadcast (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .conv_load   (conv_load),
    .shadow_conv (shadow_conv),
    .memory_data (memory_data),
    .word_op     (word_op),
    .word_param  (word_param),
    .word_memory (word_memory),
    .word_west   (word_west),
    .word_east   (word_east),
    .west_op     (west_op),
    .west_data   (west_data),
    .east_op     (east_op),
    .east_data   (east_data)
  );

  // head words
  arr_head_words u_head_words (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .memory_data (memory_data),
    .head_load   (head_load),
    .handover    (handover),
    .head_words  (head_words)
  );

  // feature distribution
  arr_distribute u_distribute (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .fe_valid     (fe_valid),
    .fe_kept      (fe_kept),
    .fe_feat      (fe_feat),
    .ft_valid     (ft_valid),
    .ft_kept      (ft_kept),
    .ft_east_kept (ft_east_kept),
    .ft_data      (ft_data)
  );

  // tile resets and clocks
  arr_reset_pipe u_reset_pipe (
    .clk        (core_clk),
    .rst        (core_rst),
    .tile_rst_n (tile_rst_n)
  );

  arr_tile_gates u_tile_gates (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .tile_open  (tile_open),
    .tile_rst_n (tile_rst_n),
    .tile_clk   (tile_clk)
  );

  // Tiles, position 0 at the west end. The edge activations of tiles 0 and
  // 15 are the zero padding of the convolution.
  tag_tile u_tile_0 (
    .core_clk     (tile_clk[0]),
    .core_rst_n   (tile_rst_n[0]),
    .wb_op        (west_op),
    .wb_data      (west_data),
    .ft_valid     (ft_valid[0]),
    .ft_kept      (ft_kept[0]),
    .ft_east_kept (ft_east_kept[0]),
    .ft_data      (ft_data[31:0]),
    .res_data     (tile_res[63:0]),
    .west_in      (64'd0),
    .west_out     (),
    .east_in      (tile_west_out[1]),
    .east_out     (tile_east_out[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (tile_scan_out[0])
  );

  tag_tile u_tile_1 (
    .core_clk     (tile_clk[1]),
    .core_rst_n   (tile_rst_n[1]),
    .wb_op        (west_op),
    .wb_data      (west_data),
    .ft_valid     (ft_valid[1]),
    .ft_kept      (ft_kept[1]),
    .ft_east_kept (ft_east_kept[1]),
    .ft_data      (ft_data[63:32]),
    .res_data     (tile_res[127:64]),
    .west_in      (tile_east_out[0]),
    .west_out     (tile_west_out[1]),
    .east_in      (tile_west_out[2]),
    .east_out     (tile_east_out[1]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[0]),
    .scan_out     (tile_scan_out[1])
  );

  tag_tile u_tile_2 (
    .core_clk     (tile_clk[2]),
    .core_rst_n   (tile_rst_n[2]),
    .wb_op        (west_op),
    .wb_data      (west_data),
    .ft_valid     (ft_valid[2]),
    .ft_kept      (ft_kept[2]),
    .ft_east_kept (ft_east_kept[2]),
    .ft_data      (ft_data[95:64]),
    .res_data     (tile_res[191:128]),
    .west_in      (tile_east_out[1]),
    .west_out     (tile_west_out[2]),
    .east_in      (tile_west_out[3]),
    .east_out     (tile_east_out[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (tile_scan_out[2])
  );

  tag_tile u_tile_3 (
    .core_clk     (tile_clk[3]),
    .core_rst_n   (tile_rst_n[3]),
    .wb_op        (west_op),
    .wb_data      (west_data),
    .ft_valid     (ft_valid[3]),
    .ft_kept      (ft_kept[3]),
    .ft_east_kept (ft_east_kept[3]),
    .ft_data      (ft_data[127:96]),
    .res_data     (tile_res[255:192]),
    .west_in      (tile_east_out[2]),
    .west_out     (tile_west_out[3]),
    .east_in      (tile_west_out[4]),
    .east_out     (tile_east_out[3]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[2]),
    .scan_out     (tile_scan_out[3])
  );

  tag_tile u_tile_4 (
    .core_clk     (tile_clk[4]),
    .core_rst_n   (tile_rst_n[4]),
    .wb_op        (west_op),
    .wb_data      (west_data),
    .ft_valid     (ft_valid[4]),
    .ft_kept      (ft_kept[4]),
    .ft_east_kept (ft_east_kept[4]),
    .ft_data      (ft_data[159:128]),
    .res_data     (tile_res[319:256]),
    .west_in      (tile_east_out[3]),
    .west_out     (tile_west_out[4]),
    .east_in      (tile_west_out[5]),
    .east_out     (tile_east_out[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (tile_scan_out[4])
  );

  tag_tile u_tile_5 (
    .core_clk     (tile_clk[5]),
    .core_rst_n   (tile_rst_n[5]),
    .wb_op        (west_op),
    .wb_data      (west_data),
    .ft_valid     (ft_valid[5]),
    .ft_kept      (ft_kept[5]),
    .ft_east_kept (ft_east_kept[5]),
    .ft_data      (ft_data[191:160]),
    .res_data     (tile_res[383:320]),
    .west_in      (tile_east_out[4]),
    .west_out     (tile_west_out[5]),
    .east_in      (tile_west_out[6]),
    .east_out     (tile_east_out[5]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[4]),
    .scan_out     (tile_scan_out[5])
  );

  tag_tile u_tile_6 (
    .core_clk     (tile_clk[6]),
    .core_rst_n   (tile_rst_n[6]),
    .wb_op        (west_op),
    .wb_data      (west_data),
    .ft_valid     (ft_valid[6]),
    .ft_kept      (ft_kept[6]),
    .ft_east_kept (ft_east_kept[6]),
    .ft_data      (ft_data[223:192]),
    .res_data     (tile_res[447:384]),
    .west_in      (tile_east_out[5]),
    .west_out     (tile_west_out[6]),
    .east_in      (tile_west_out[7]),
    .east_out     (tile_east_out[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (tile_scan_out[6])
  );

  tag_tile u_tile_7 (
    .core_clk     (tile_clk[7]),
    .core_rst_n   (tile_rst_n[7]),
    .wb_op        (west_op),
    .wb_data      (west_data),
    .ft_valid     (ft_valid[7]),
    .ft_kept      (ft_kept[7]),
    .ft_east_kept (ft_east_kept[7]),
    .ft_data      (ft_data[255:224]),
    .res_data     (tile_res[511:448]),
    .west_in      (tile_east_out[6]),
    .west_out     (tile_west_out[7]),
    .east_in      (tile_west_out[8]),
    .east_out     (tile_east_out[7]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[6]),
    .scan_out     (tile_scan_out[7])
  );

  tag_tile u_tile_8 (
    .core_clk     (tile_clk[8]),
    .core_rst_n   (tile_rst_n[8]),
    .wb_op        (east_op),
    .wb_data      (east_data),
    .ft_valid     (ft_valid[8]),
    .ft_kept      (ft_kept[8]),
    .ft_east_kept (ft_east_kept[8]),
    .ft_data      (ft_data[287:256]),
    .res_data     (tile_res[575:512]),
    .west_in      (tile_east_out[7]),
    .west_out     (tile_west_out[8]),
    .east_in      (tile_west_out[9]),
    .east_out     (tile_east_out[8]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4]),
    .scan_out     (tile_scan_out[8])
  );

  tag_tile u_tile_9 (
    .core_clk     (tile_clk[9]),
    .core_rst_n   (tile_rst_n[9]),
    .wb_op        (east_op),
    .wb_data      (east_data),
    .ft_valid     (ft_valid[9]),
    .ft_kept      (ft_kept[9]),
    .ft_east_kept (ft_east_kept[9]),
    .ft_data      (ft_data[319:288]),
    .res_data     (tile_res[639:576]),
    .west_in      (tile_east_out[8]),
    .west_out     (tile_west_out[9]),
    .east_in      (tile_west_out[10]),
    .east_out     (tile_east_out[9]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[8]),
    .scan_out     (tile_scan_out[9])
  );

  tag_tile u_tile_10 (
    .core_clk     (tile_clk[10]),
    .core_rst_n   (tile_rst_n[10]),
    .wb_op        (east_op),
    .wb_data      (east_data),
    .ft_valid     (ft_valid[10]),
    .ft_kept      (ft_kept[10]),
    .ft_east_kept (ft_east_kept[10]),
    .ft_data      (ft_data[351:320]),
    .res_data     (tile_res[703:640]),
    .west_in      (tile_east_out[9]),
    .west_out     (tile_west_out[10]),
    .east_in      (tile_west_out[11]),
    .east_out     (tile_east_out[10]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5]),
    .scan_out     (tile_scan_out[10])
  );

  tag_tile u_tile_11 (
    .core_clk     (tile_clk[11]),
    .core_rst_n   (tile_rst_n[11]),
    .wb_op        (east_op),
    .wb_data      (east_data),
    .ft_valid     (ft_valid[11]),
    .ft_kept      (ft_kept[11]),
    .ft_east_kept (ft_east_kept[11]),
    .ft_data      (ft_data[383:352]),
    .res_data     (tile_res[767:704]),
    .west_in      (tile_east_out[10]),
    .west_out     (tile_west_out[11]),
    .east_in      (tile_west_out[12]),
    .east_out     (tile_east_out[11]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[10]),
    .scan_out     (tile_scan_out[11])
  );

  tag_tile u_tile_12 (
    .core_clk     (tile_clk[12]),
    .core_rst_n   (tile_rst_n[12]),
    .wb_op        (east_op),
    .wb_data      (east_data),
    .ft_valid     (ft_valid[12]),
    .ft_kept      (ft_kept[12]),
    .ft_east_kept (ft_east_kept[12]),
    .ft_data      (ft_data[415:384]),
    .res_data     (tile_res[831:768]),
    .west_in      (tile_east_out[11]),
    .west_out     (tile_west_out[12]),
    .east_in      (tile_west_out[13]),
    .east_out     (tile_east_out[12]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6]),
    .scan_out     (tile_scan_out[12])
  );

  tag_tile u_tile_13 (
    .core_clk     (tile_clk[13]),
    .core_rst_n   (tile_rst_n[13]),
    .wb_op        (east_op),
    .wb_data      (east_data),
    .ft_valid     (ft_valid[13]),
    .ft_kept      (ft_kept[13]),
    .ft_east_kept (ft_east_kept[13]),
    .ft_data      (ft_data[447:416]),
    .res_data     (tile_res[895:832]),
    .west_in      (tile_east_out[12]),
    .west_out     (tile_west_out[13]),
    .east_in      (tile_west_out[14]),
    .east_out     (tile_east_out[13]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[12]),
    .scan_out     (tile_scan_out[13])
  );

  tag_tile u_tile_14 (
    .core_clk     (tile_clk[14]),
    .core_rst_n   (tile_rst_n[14]),
    .wb_op        (east_op),
    .wb_data      (east_data),
    .ft_valid     (ft_valid[14]),
    .ft_kept      (ft_kept[14]),
    .ft_east_kept (ft_east_kept[14]),
    .ft_data      (ft_data[479:448]),
    .res_data     (tile_res[959:896]),
    .west_in      (tile_east_out[13]),
    .west_out     (tile_west_out[14]),
    .east_in      (tile_west_out[15]),
    .east_out     (tile_east_out[14]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7]),
    .scan_out     (tile_scan_out[14])
  );

  tag_tile u_tile_15 (
    .core_clk     (tile_clk[15]),
    .core_rst_n   (tile_rst_n[15]),
    .wb_op        (east_op),
    .wb_data      (east_data),
    .ft_valid     (ft_valid[15]),
    .ft_kept      (ft_kept[15]),
    .ft_east_kept (ft_east_kept[15]),
    .ft_data      (ft_data[511:480]),
    .res_data     (tile_res[1023:960]),
    .west_in      (tile_east_out[14]),
    .west_out     (tile_west_out[15]),
    .east_in      (64'd0),
    .east_out     (),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_out[14]),
    .scan_out     (tile_scan_out[15])
  );

  // scan chains, two tiles each
  for (genvar k = 0; k < 8; k++) begin : chains
    assign scan_out[k] = tile_scan_out[2*k+1];
  end

  assign scan_out[10:8] = 3'd0;

  // pool, head and decision
  tag_head u_head (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .arr_valid         (arr_valid),
    .arr_kept          (arr_kept),
    .arr_bin           (arr_bin),
    .arr_error         (arr_error),
    .arr_overflow      (arr_overflow),
    .arr_token         (arr_token),
    .arr_set           (arr_set),
    .arr_last_slot     (arr_last_slot),
    .head_words        (head_words),
    .tile_res          (tile_res),
    .shadow_head4      (shadow_head4),
    .shadow_head5      (shadow_head5),
    .shadow_thresholds (shadow_thresholds),
    .dec_valid         (dec_valid),
    .dec_word          (dec_word),
    .token_done        (token_done)
  );

endmodule
