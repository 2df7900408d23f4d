// ============================================================================
// vbf_sorter.sv  Eight-entry insertion list of the strongest beams
// ============================================================================

module vbf_sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        e_valid,
  input  logic [4:0]  e_beam,
  input  logic [31:0] e_value,
  input  logic [2:0]  e_subband,

  output logic        wr_en,
  output logic [2:0]  wr_subband,
  output logic [39:0] wr_ranks,

  output logic        update_done,
  output logic [2:0]  update_subband
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic        in_last;
  logic [4:0]  in_beam;
  logic [31:0] in_value [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= e_valid;
    end
  end

  // The subband is steady from the close until well after the table write,
  // so wr_subband needs no enable.
  always_ff @(posedge clk) begin
    in_last    <= e_beam == 5'd31;
    in_beam    <= e_beam;
    wr_subband <= e_subband;
  end

  // One copy of the value for every two entries, so that no flop drives
  // more than two comparators and two entry inputs.
  for (genvar c = 0; c < 4; c++) begin : g_value
    vbf_copy_reg #(.Width(32)) u_value (
      .clk   (clk),
      .d     (e_value),
      .q     (in_value[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Insertion
  // ---------------------------------------------------------------------------

  logic [31:0] entry_value [8];
  logic [4:0]  entry_beam  [8];
  logic [7:0]  entry_valid;
  logic [7:0]  smaller;
  logic [7:0]  below;
  logic        gated_clk;

  // An entry is passed when it is empty or strictly smaller, so an equal value
  // stays ahead and the lower beam index keeps the lower rank.
  for (genvar i = 0; i < 8; i++) begin : g_compare
    vbf_sorter_less u_less (
      .entry (entry_value[i]),
      .value (in_value[i / 2]),
      .less  (smaller[i])
    );
  end

  assign below = ~entry_valid | smaller;

  vbf_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The list empties with beam 31 and at reset, so that beam 0 of a subband
  // finds every entry free. A first-beam select would reach every entry mux.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= !in_last;
      for (int i = 1; i < 8; i++) begin
        entry_valid[i] <= entry_valid[i-1] && !in_last;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (below[0]) begin
      entry_value[0] <= in_value[0];
      entry_beam[0]  <= in_beam;
    end
    for (int i = 1; i < 8; i++) begin
      if (below[i] && !below[i-1]) begin
        entry_value[i] <= in_value[i / 2];
        entry_beam[i]  <= in_beam;
      end else if (below[i]) begin
        entry_value[i] <= entry_value[i-1];
        entry_beam[i]  <= entry_beam[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table write
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= in_valid && in_last;
    end
  end

  // The feeder's pending flags get their own copy of the write.
  vbf_copy_reg #(.Width(4)) u_update (
    .clk   (clk),
    .d     ({in_valid && in_last, e_subband}),
    .q     ({update_done, update_subband})
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      wr_ranks[5*i +: 5] = entry_beam[i];
    end
  end

endmodule
