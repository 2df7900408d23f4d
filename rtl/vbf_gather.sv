// ============================================================================
// vbf_gather.sv  Rank slots, output FIFO and beam stream
// ============================================================================

module vbf_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   tile_beam_valid,
  input  logic [15:0]  tile_beam_index,
  input  logic [255:0] tile_beam_data,

  input  logic         sc_valid,
  input  logic         sc_flush,
  input  logic         sc_sos,
  input  logic [2:0]   sc_sel,

  output logic [2:0]   take_subband,
  input  logic [39:0]  take_ranks,

  output logic         credit_return,

  output logic [63:0]  bm_tdata,
  output logic         bm_tvalid,
  output logic         bm_tlast,
  output logic [10:0]  bm_tuser,
  input  logic         bm_tready
);

  localparam int Entries   = vbf_pkg::VBF_CREDITS;
  localparam int Positions = 4 * Entries;

  // ---------------------------------------------------------------------------
  // Tile beam register
  // ---------------------------------------------------------------------------

  logic [7:0]   beam_valid;
  logic [15:0]  beam_index;
  logic [255:0] beam_data;
  logic         beam_clk;
  logic         beam_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_valid <= '0;
    end else begin
      beam_valid <= tile_beam_valid;
    end
  end

  vbf_clock_gate u_beam_gate (
    .clk       (clk),
    .enable    (|tile_beam_valid),
    .scan_en   (scan_en),
    .gated_clk (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    beam_index <= tile_beam_index;
    beam_data  <= tile_beam_data;
  end

  // The beams of a flush pass belong to no subcarrier, so they are neither
  // captured nor counted. The tiles run in lockstep, so tile 0 marks the last
  // beam of a pass.
  logic skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 1'b0;
    end else if (sc_flush) begin
      skip <= 1'b1;
    end else if (beam_valid[0] && beam_index[1:0] == 2'd3) begin
      skip <= 1'b0;
    end
  end

  assign beam_last = beam_valid[0] && beam_index[1:0] == 2'd3 && !skip;

  // ---------------------------------------------------------------------------
  // Selection in force
  // ---------------------------------------------------------------------------

  // Subbands follow each other in a symbol, so a subcarrier takes the table's
  // selection at a start of symbol or when its subband differs from the held
  // one, and every later subcarrier of that subband keeps it.
  logic       take;
  logic       select_clk;
  logic [2:0] held_subband;
  logic       held_sos;

  assign take_subband = sc_sel;
  assign take         = sc_valid && (sc_sos || sc_sel != held_subband);

  vbf_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    held_subband <= sc_sel;
  end

  always_ff @(posedge clk) begin
    if (sc_valid) begin
      held_sos <= sc_sos;
    end
  end

  // ---------------------------------------------------------------------------
  // Rank slots
  // ---------------------------------------------------------------------------

  logic [7:0]  capture;
  logic [31:0] slot_data  [8];
  logic [4:0]  slot_index [8];

  for (genvar r = 0; r < 8; r++) begin : g_rank
    logic [4:0]  index;
    logic [7:0]  tile_select [4];
    logic [7:0]  tile_decode;
    logic        beam_present;
    logic [1:0]  beam_number;

    assign tile_decode = 8'b1 << take_ranks[5*r+2 +: 3];

    always_ff @(posedge select_clk) begin
      index <= take_ranks[5*r +: 5];
    end

    // One one-hot tile select for each byte of the slot, so that each copy
    // drives eight AND terms.
    for (genvar j = 0; j < 4; j++) begin : g_copy
      vbf_copy_reg #(.Width(8)) u_select (
        .clk   (select_clk),
        .d     (tile_decode),
        .q     (tile_select[j])
      );
    end

    always_comb begin
      beam_present = 1'b0;
      beam_number  = '0;
      slot_data[r] = '0;
      for (int t = 0; t < 8; t++) begin
        beam_present = beam_present | (tile_select[0][t] && beam_valid[t]);
        beam_number  = beam_number | (beam_index[2*t +: 2] & {2{tile_select[0][t]}});
        for (int j = 0; j < 4; j++) begin
          slot_data[r][8*j +: 8] = slot_data[r][8*j +: 8] | (beam_data[32*t + 8*j +: 8] & {8{tile_select[j][t]}});
        end
      end
    end

    assign capture[r]    = beam_present && beam_number == index[1:0] && !skip;
    assign slot_index[r] = index;
  end

  // ---------------------------------------------------------------------------
  // Output FIFO, one entry per subcarrier
  // ---------------------------------------------------------------------------

  logic [Entries-1:0] write_select;
  logic [Entries-1:0] full;
  logic [Entries-1:0] entry_sos;
  logic [31:0]        entry_data  [Entries][8];
  logic [4:0]         entry_index [Entries][8];
  logic               advance;
  logic               last_beat;
  logic [Entries-1:0] read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= Entries'(1);
    end else if (beam_last) begin
      write_select <= {write_select[Entries-2:0], write_select[Entries-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= (full & ~read_done) | (write_select & {Entries{beam_last}});
    end
  end

  // Each rank field of an entry has its own clock gate, opened in the cycle
  // in which its beam arrives.
  for (genvar e = 0; e < Entries; e++) begin : g_entry
    for (genvar r = 0; r < 8; r++) begin : g_field
      logic        field_clk;
      logic [31:0] data;
      logic [4:0]  index;

      vbf_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_select[e] && capture[r]),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
      );

      always_ff @(posedge field_clk) begin
        data  <= slot_data[r];
        index <= slot_index[r];
      end

      assign entry_data[e][r]  = data;
      assign entry_index[e][r] = index;

      if (r == 0) begin : g_sos
        logic sos;

        always_ff @(posedge field_clk) begin
          sos <= held_sos;
        end

        assign entry_sos[e] = sos;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read position
  // ---------------------------------------------------------------------------

  // Position 4e+k is beat k of entry e. Copies 0 to 4 select 13 bits of
  // bm_tdata each, copy 5 selects bm_tuser and steers the FIFO. Each copy
  // rotates itself, so no two copies share an input.
  localparam int Copies = 6;
  localparam int Slice  = 13;

  logic [Positions-1:0] position [Copies];
  logic                 position_clk;
  logic [Positions-1:0] full_beats;
  logic [Positions-1:0] last_beats;

  vbf_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  for (genvar c = 0; c < Copies; c++) begin : g_position
    always_ff @(posedge position_clk) begin
      if (!rst_n) begin
        position[c] <= Positions'(1);
      end else begin
        position[c] <= {position[c][Positions-2:0], position[c][Positions-1]};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < Positions; p++) begin
      full_beats[p] = full[p / 4];
      last_beats[p] = p % 4 == 3;
    end
  end

  assign advance   = |(position[Copies-1] & full_beats) && (!bm_tvalid || bm_tready);
  assign last_beat = |(position[Copies-1] & last_beats);

  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      read_done[e] = advance && position[Copies-1][4*e + 3];
    end
  end

  // ---------------------------------------------------------------------------
  // Beam stream register
  // ---------------------------------------------------------------------------

  logic [63:0] beat_data  [Positions];
  logic [10:0] beat_user  [Positions];
  logic [63:0] next_tdata;
  logic [10:0] next_tuser;
  logic        output_clk;

  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      for (int k = 0; k < 4; k++) begin
        beat_data[4*e+k] = {entry_data[e][2*k+1], entry_data[e][2*k]};
        beat_user[4*e+k] = {k == 0 && entry_sos[e], entry_index[e][2*k+1], entry_index[e][2*k]};
      end
    end
  end

  always_comb begin
    next_tdata = '0;
    next_tuser = '0;
    for (int p = 0; p < Positions; p++) begin
      for (int b = 0; b < 64; b++) begin
        next_tdata[b] = next_tdata[b] | (beat_data[p][b] && position[b / Slice][p]);
      end
      next_tuser = next_tuser | (beat_user[p] & {11{position[Copies-1][p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_tvalid <= 1'b0;
    end else if (advance) begin
      bm_tvalid <= 1'b1;
    end else if (bm_tready) begin
      bm_tvalid <= 1'b0;
    end
  end

  vbf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    bm_tdata <= next_tdata;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      bm_tlast <= 1'b0;
      bm_tuser <= '0;
    end else begin
      bm_tlast <= last_beat;
      bm_tuser <= next_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= bm_tvalid && bm_tready && bm_tlast;
    end
  end

endmodule
