module weight_memory (
  input  logic         clk,

  input  logic         read_enable,
  input  logic         read_bank,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,

  input  logic         cur_set,
  input  logic         sram_en,
  input  logic         sram_we,
  input  logic [5:0]   sram_addr,
  input  logic [255:0] sram_wdata,
  output logic [255:0] sram_rdata
);

  logic [1:0]         array_select;
  logic [1:0]         ring_select;
  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [1:0][5:0]    bank_address;
  logic [1:0][255:0]  bank_data;
  logic               data_bank;

  // bank requests
  assign array_select[0] = read_enable & ~read_bank;
  assign array_select[1] = read_enable & read_bank;

  // ring requests go to the shadow bank
  assign ring_select[0] = sram_en & cur_set;
  assign ring_select[1] = sram_en & ~cur_set;

  // The array and the ring never meet on one bank, because the ring is held
  // off while a swap is pending or running. Should they meet, the array read
  // is served and the ring access is lost.
  for (genvar b = 0; b < 2; b++) begin : banks
    assign bank_enable[b] = array_select[b] | ring_select[b];
    assign bank_write[b] = ring_select[b] & sram_we & ~array_select[b];
    assign bank_address[b] = array_select[b] ? read_address : sram_addr;
  end

  fakeram7_64x256 u_bank_0 (
    .rd_out  (bank_data[0]),
    .addr_in (bank_address[0]),
    .we_in   (bank_write[0]),
    .wd_in   (sram_wdata),
    .clk     (clk),
    .ce_in   (bank_enable[0])
  );

  fakeram7_64x256 u_bank_1 (
    .rd_out  (bank_data[1]),
    .addr_in (bank_address[1]),
    .we_in   (bank_write[1]),
    .wd_in   (sram_wdata),
    .clk     (clk),
    .ce_in   (bank_enable[1])
  );

  // read mux
  always_ff @(posedge clk) begin
    if (read_enable) begin
      data_bank <= read_bank;
    end
  end

  assign read_data = data_bank ? bank_data[1] : bank_data[0];
  assign sram_rdata = cur_set ? bank_data[0] : bank_data[1];

endmodule
