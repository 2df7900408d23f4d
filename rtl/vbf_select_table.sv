// ============================================================================
// vbf_select_table.sv  Beam selection table, eight subbands
// ============================================================================

module vbf_select_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [2:0]  wr_subband,
  input  logic [39:0] wr_ranks,

  input  logic [2:0]  take_subband,
  output logic [39:0] take_ranks,

  input  logic [2:0]  reg_subband,
  output logic [39:0] reg_ranks
);

  localparam logic [39:0] ResetRanks = {5'd7, 5'd6, 5'd5, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0};

  logic [7:0] take_select;
  logic [7:0] reg_select;

  logic [39:0] take_terms [8];
  logic [39:0] reg_terms  [8];

  assign take_select = 8'b1 << take_subband;
  assign reg_select  = 8'b1 << reg_subband;

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per subband
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 8; k++) begin : g_subband
    logic        write;
    logic        gated_clk;
    logic [39:0] ranks;

    assign write = wr_en && wr_subband == 3'(k);

    vbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        ranks <= ResetRanks;
      end else begin
        ranks <= wr_ranks;
      end
    end

    assign take_terms[k] = ranks & {40{take_select[k]}};
    assign reg_terms[k]  = ranks & {40{reg_select[k]}};
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  always_comb begin
    take_ranks = '0;
    reg_ranks  = '0;
    for (int k = 0; k < 8; k++) begin
      take_ranks = take_ranks | take_terms[k];
      reg_ranks  = reg_ranks | reg_terms[k];
    end
  end

endmodule
