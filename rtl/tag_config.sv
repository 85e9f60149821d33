module tag_config (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         ctl_run_boundary,
  input  logic [7:0]   drop_headers,
  input  logic [7:0]   drop_constituents,
  input  logic         token_done,
  output logic         swap,
  output logic         cur_set,
  output logic         swap_pending,
  output logic         swap_running,
  output logic         sram_en,
  output logic         sram_we,
  output logic [5:0]   sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata,
  output logic [695:0] shadow_conv,
  output logic [231:0] shadow_head4,
  output logic [28:0]  shadow_head5,
  output logic [127:0] shadow_thresholds,
  output logic [11:0]  shadow_feat_shift
);

  logic         request;
  logic [1:0]   request_command;
  logic [5:0]   request_address;
  logic [255:0] request_word;
  logic         acknowledge;
  logic         response_refused;
  logic [5:0]   response_status;
  logic [7:0]   response_dropped_headers;
  logic [7:0]   response_dropped_constituents;
  logic [7:0]   response_ignored_boundaries;
  logic [255:0] response_word;

  ring_node u_ring (
    .ring_clk                      (ring_clk),
    .ring_rst                      (ring_rst),
    .scan_en                       (scan_en),
    .ring_in_data                  (ring_in_data),
    .ring_in_frame                 (ring_in_frame),
    .ring_out_data                 (ring_out_data),
    .ring_out_frame                (ring_out_frame),
    .request                       (request),
    .request_command               (request_command),
    .request_address               (request_address),
    .request_word                  (request_word),
    .acknowledge                   (acknowledge),
    .response_refused              (response_refused),
    .response_status               (response_status),
    .response_dropped_headers      (response_dropped_headers),
    .response_dropped_constituents (response_dropped_constituents),
    .response_ignored_boundaries   (response_ignored_boundaries),
    .response_word                 (response_word),
    .shadow_conv                   (shadow_conv),
    .shadow_head4                  (shadow_head4),
    .shadow_head5                  (shadow_head5),
    .shadow_thresholds             (shadow_thresholds),
    .shadow_feat_shift             (shadow_feat_shift)
  );

  cfg_core u_core (
    .core_clk                      (core_clk),
    .core_rst                      (core_rst),
    .scan_en                       (scan_en),
    .ring_rst_n                    (ring_rst_n),
    .request                       (request),
    .request_command               (request_command),
    .request_address               (request_address),
    .request_word                  (request_word),
    .acknowledge                   (acknowledge),
    .response_refused              (response_refused),
    .response_status               (response_status),
    .response_dropped_headers      (response_dropped_headers),
    .response_dropped_constituents (response_dropped_constituents),
    .response_ignored_boundaries   (response_ignored_boundaries),
    .response_word                 (response_word),
    .ctl_run_boundary              (ctl_run_boundary),
    .drop_headers                  (drop_headers),
    .drop_constituents             (drop_constituents),
    .token_done                    (token_done),
    .swap                          (swap),
    .cur_set                       (cur_set),
    .swap_pending                  (swap_pending),
    .swap_running                  (swap_running),
    .sram_en                       (sram_en),
    .sram_we                       (sram_we),
    .sram_addr                     (sram_addr),
    .sram_wdata                    (sram_wdata),
    .sram_rdata                    (sram_rdata)
  );

endmodule
