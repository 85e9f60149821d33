module fe_sorter
  import tag_pkg::POSITIONS;
(
  input  logic                        core_clk,
  input  logic                        core_rst,
  input  logic                        scan_en,
  input  logic                        insert,
  input  logic                        clear,
  input  logic [15:0]                 new_pt,
  input  logic [11:0]                 new_eta,
  input  logic [11:0]                 new_phi,
  input  logic [2:0]                  new_type,
  output logic [POSITIONS-1:0][15:0]  pt,
  output logic [POSITIONS-1:0][11:0]  eta,
  output logic [POSITIONS-1:0][11:0]  phi,
  output logic [POSITIONS-1:0][2:0]   kind
);

  logic [POSITIONS-1:0] filled;
  logic [POSITIONS-1:0] ranks_above;
  logic [POSITIONS-1:0] entry_clk;

  // an equal pt ranks below the stored entry, so the earlier one stays ahead
  for (genvar n = 0; n < POSITIONS; n++) begin : g_entry
    logic [15:0] entry_pt;
    logic [11:0] entry_eta;
    logic [11:0] entry_phi;
    logic [2:0]  entry_kind;

    assign ranks_above[n] = ~filled[n] | (new_pt > pt[n]);

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (insert & ranks_above[n]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[n])
    );

    if (n == 0) begin : g_head
      always_ff @(posedge entry_clk[n]) begin
        entry_pt   <= new_pt;
        entry_eta  <= new_eta;
        entry_phi  <= new_phi;
        entry_kind <= new_type;
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk[n]) begin
        if (ranks_above[n-1]) begin
          entry_pt   <= pt[n-1];
          entry_eta  <= eta[n-1];
          entry_phi  <= phi[n-1];
          entry_kind <= kind[n-1];
        end else begin
          entry_pt   <= new_pt;
          entry_eta  <= new_eta;
          entry_phi  <= new_phi;
          entry_kind <= new_type;
        end
      end
    end

    assign pt[n]   = entry_pt;
    assign eta[n]  = entry_eta;
    assign phi[n]  = entry_phi;
    assign kind[n] = entry_kind;
  end

  // filled entries, always a run from position 0
  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      filled <= '0;
    end else if (insert) begin
      filled <= {filled[POSITIONS-2:0], 1'b1};
    end
  end

endmodule
