module head_output #(
  parameter int BASE_WAIT
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        write,
  input  logic [15:0] word,
  input  logic [4:0]  last_slot,
  output logic        dec_valid,
  output logic [15:0] dec_word
);

  logic             write_select;
  logic [1:0]       entry_write;
  logic [1:0]       entry_valid;
  logic [11:0]      entry_wait;
  logic [31:0]      entry_word;
  logic [1:0]       entry_clk;
  logic [1:0]       entry_due;
  logic [5:0]       wait_start;

  assign wait_start = 6'(BASE_WAIT) + 6'(last_slot);

  // two entries, written in turn
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_select <= 1'b0;
    end else if (write) begin
      write_select <= ~write_select;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_write[e] = write & (write_select == 1'(e));
    assign entry_due[e] = entry_valid[e] & (entry_wait[6*e +: 6] == 6'd0);

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        entry_valid[e] <= 1'b0;
        entry_wait[6*e +: 6] <= 6'd0;
      end else if (entry_write[e]) begin
        entry_valid[e] <= 1'b1;
        entry_wait[6*e +: 6] <= wait_start;
      end else if (entry_due[e]) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_valid[e]) begin
        entry_wait[6*e +: 6] <= entry_wait[6*e +: 6] - 6'd1;
      end
    end

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_word[16*e +: 16] <= word;
    end
  end

  // output register
  // entries fall due at least one edge apart, so an AND-OR is enough here
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dec_valid <= 1'b0;
      dec_word <= 16'd0;
    end else begin
      dec_valid <= |entry_due;
      dec_word <= ({16{entry_due[0]}} & entry_word[15:0]) | ({16{entry_due[1]}} & entry_word[31:16]);
    end
  end

endmodule
