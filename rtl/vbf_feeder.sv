// ============================================================================
// vbf_feeder.sv  Sample buffer, slot sequencer and broadcast
// ============================================================================

module vbf_feeder
  import vbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [63:0]           smp_tdata,
  input  logic                  smp_tvalid,
  output logic                  smp_tready,
  input  logic                  smp_tlast,
  input  logic                  smp_tuser,

  input  logic [95:0]           active_end,
  output logic                  apply_sos,

  input  logic                  weights_valid,
  input  logic                  active_half,
  input  logic                  apply_swap,
  input  logic                  write_waiting,
  output logic                  swap_read,

  output logic [1:0]            read_enable,
  output logic [1:0][7:0]       read_address,

  output logic [1:0]            bc_valid,
  output logic [1:0][3:0]       bc_slot,
  output logic [1:0]            bc_in_band,
  output logic [1:0]            bc_close,
  output logic [1:0][191:0]     bc_data,

  output logic                  ev_tlast_missing,
  output logic                  ev_tlast_early,
  output logic                  ev_sos_misplaced,

  output logic                  close_valid,
  output logic [2:0]            close_subband,

  output logic                  sc_valid,
  output logic                  sc_flush,
  output logic                  sc_sos,
  output logic [2:0]            sc_sel,
  input  logic                  credit_return,

  input  logic                  update_done,
  input  logic [2:0]            update_subband
);

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic [11:0] beat;
  logic        accept;
  logic        first_beat;
  logic        last_beat;
  logic        running;
  logic        keep_beat;
  logic        start;

  assign accept     = smp_tvalid & smp_tready;
  assign first_beat = beat[0];
  assign last_beat  = smp_tlast | beat[11];

  // Beats are dropped after a reset until a start of symbol finds a valid
  // weight set.
  assign keep_beat = running | (first_beat & smp_tuser & weights_valid);
  assign start     = accept & first_beat & keep_beat;

  assign apply_sos = start & smp_tuser;

  // The beat count is one-hot, since it also picks the buffer beat to write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat    <= 12'd1;
      running <= 1'b0;
    end else if (accept) begin
      beat    <= last_beat ? 12'd1 : {beat[10:0], 1'b0};
      running <= keep_beat;
    end
  end

  // Framing events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_tlast_missing <= 1'b0;
      ev_tlast_early   <= 1'b0;
      ev_sos_misplaced <= 1'b0;
    end else begin
      ev_tlast_missing <= accept & beat[11] & !smp_tlast;
      ev_tlast_early   <= accept & !beat[11] & smp_tlast;
      ev_sos_misplaced <= accept & !first_beat & smp_tuser;
    end
  end

  // ==========================================================================
  // Sample buffer
  // ==========================================================================

  logic        input_clk;
  logic [63:0] input_data;
  logic [11:0] input_write;
  logic [11:0] received;
  logic        ended;

  vbf_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept & keep_beat),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= smp_tdata;
  end

  // Beats of the newest subcarrier accepted so far. A marked beat is in the
  // buffer by the time the sequencer's read of its group takes place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_write <= '0;
      received    <= '0;
      ended       <= 1'b0;
    end else begin
      input_write <= (accept & keep_beat) ? beat : 12'd0;
      if (accept & keep_beat) begin
        received <= (first_beat ? 12'd0 : received) | beat;
        ended    <= last_beat;
      end
    end
  end

  logic [767:0] buffer;

  for (genvar j = 0; j < 12; j++) begin : gen_beat
    logic        beat_clk;
    logic [63:0] beat_data;

    vbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (input_write[j]),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data <= input_data;
    end

    assign buffer[64*j +: 64] = beat_data;
  end

  // ==========================================================================
  // Subcarrier index and subband
  // ==========================================================================

  // Two copies of the index, each feeding four of the eight comparators,
  // and a third that feeds the increment alone
  logic [11:0] index_low;
  logic [11:0] index_high;
  logic [11:0] index_count;
  logic [11:0] index_next;

  assign index_next = smp_tuser ? 12'd0
                    : (index_count == 12'hfff) ? index_count
                    : index_count + 12'd1;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_low   <= '0;
      index_high  <= '0;
      index_count <= '0;
    end else if (start) begin
      index_low   <= index_next;
      index_high  <= index_next;
      index_count <= index_next;
    end
  end

  // Index of the subcarrier after this one, for the close prediction below.
  // It counts on its own, because the index copies would otherwise drive
  // over 16 inputs, and it wraps where the index holds at 4,095.
  logic [11:0] following;

  always_ff @(posedge clk) begin
    if (start) begin
      following <= smp_tuser ? 12'd1 : following + 12'd1;
    end
  end

  // Lookup stage
  logic lookup_valid;
  logic lookup_sos;
  logic lookup_swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lookup_sos  <= smp_tuser;
      lookup_swap <= apply_swap;
    end
  end

  logic [7:0] below_end;
  logic [7:0] member;
  logic [2:0] subband;
  logic       tail;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      below_end[k] = ((k < 4) ? index_low : index_high) < active_end[12*k +: 12];
    end
    member = below_end & ~{below_end[6:0], 1'b0};
    subband = '0;
    for (int k = 7; k >= 0; k--) begin
      if (member[k]) begin
        subband = 3'(k);
      end
    end
  end

  // A subcarrier at or past END_7 is a tail subcarrier even when a lower
  // subband would hold it, as when END_7 is below END_0.
  assign tail = !below_end[7];

  // An END equal to the following index marks a close by the next subcarrier
  // unless that one starts a symbol. Ends that do not increase, and the index
  // held at 4,095, can mark a close that does not take place, which only
  // delays that subcarrier's admission.
  logic [7:0] end_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      end_next[k] = following == active_end[12*k +: 12];
    end
  end

  // Band stage
  // The half is taken here, one cycle after beat 0, so that a swap at this
  // subcarrier is already in active_half.
  logic       band_valid;
  logic       band_sos;
  logic       band_swap;
  logic       band_half;
  logic [2:0] band_subband;
  logic       band_tail;
  logic       band_end_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      band_sos      <= lookup_sos;
      band_swap     <= lookup_swap;
      band_half     <= active_half;
      band_subband  <= subband;
      band_tail     <= tail;
    end
  end

  // Read only in the band stage, so it needs no enable
  always_ff @(posedge clk) begin
    band_end_next <= |end_next;
  end

  // ==========================================================================
  // Close decisions
  // ==========================================================================

  // A start of symbol never closes a subband here, because the sequencer
  // closes the open one with a flush before that beat 0 is accepted.
  logic       open_valid;
  logic [2:0] open_subband;
  logic       next_close;
  logic [2:0] band_sel;
  logic       close;
  logic       flush_launch;

  assign band_sel = band_tail ? 3'd7 : band_subband;
  assign close    = open_valid & (band_tail | (band_subband != open_subband));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (band_valid) begin
      open_valid <= !band_tail;
    end else if (flush_launch) begin
      open_valid <= 1'b0;
    end
  end

  // Decision state, clocked only when a subcarrier passes
  logic decision_clk;

  vbf_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (band_valid),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (!band_tail) begin
      open_subband <= band_subband;
    end
  end

  always_ff @(posedge decision_clk) begin
    next_close <= !band_tail & band_end_next;
  end

  // Descriptor of the next subcarrier to broadcast
  logic       desc_valid;
  logic       desc_sos;
  logic       desc_swap;
  logic       desc_half;
  logic [2:0] desc_sel;
  logic       desc_in_band;
  logic       desc_close;
  logic [2:0] desc_close_subband;
  logic       launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (band_valid) begin
      desc_valid <= 1'b1;
    end else if (launch) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge decision_clk) begin
    desc_sos           <= band_sos;
    desc_swap          <= band_swap;
    desc_half          <= band_half;
    desc_sel           <= band_sel;
    desc_in_band       <= !band_tail;
    desc_close         <= close;
    desc_close_subband <= open_subband;
  end

  // ==========================================================================
  // Slot sequencer
  // ==========================================================================

  logic [7:0] pending;
  logic [2:0] credits;
  logic       seq_busy;
  logic [3:0] slot;
  logic [3:0] group_hot;
  logic       group_ready;
  logic       write_gap;
  logic       issue_valid;
  logic       advance;
  logic       go;

  assign group_ready = ended | (|(group_hot & {received[11], received[8], received[5], received[2]}));

  // A waiting weight word gets the cycle after this one, which carries no
  // read, before the next subcarrier starts.
  assign write_gap = write_waiting & issue_valid;

  assign launch  = !seq_busy & desc_valid & group_ready & (credits != 3'd0) & !write_gap;
  assign advance = seq_busy & ((slot[1:0] != 2'd0) | group_ready);
  assign go      = launch | flush_launch | advance;

  // Flush
  // A start of symbol waiting at the port closes the open subband by itself,
  // as a pass of the 16 slots with bc_close set and bc_in_band clear that
  // reaches neither the gather nor the credits. The symbol's first subcarrier
  // then waits outside the block for the new selection, so that its latency
  // is that of every other subcarrier. The flush keeps 64 cycles between
  // reloads of the held sums, as every close does, so that the held sums of
  // the previous close have been collected.
  logic [5:0] close_age;
  logic       close_launch;
  logic       close_waiting;
  logic [2:0] close_launch_subband;
  logic       flush_request;
  logic       admit_hold;

  assign flush_request        = first_beat & smp_tvalid & smp_tuser & open_valid & !admit_hold;
  assign flush_launch         = flush_request & !seq_busy & (close_age >= 6'd51) & !write_gap;
  assign close_launch         = (launch & desc_close) | flush_launch;
  assign close_launch_subband = flush_launch ? open_subband : desc_close_subband;

  // Cycles since the last reload, less one, held at 63. The tiles reload
  // their held sums at slots 12 to 15 of a closing pass, which a pause in
  // the input can hold back any number of cycles after the launch, so the
  // age stays at zero from the launch until slot 12 is issued
  // (close_waiting). Slot 12 follows a launch by 12 cycles at the least, so
  // a close launched at an age of 51 reloads 64 cycles after the last one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_age <= 6'd63;
    end else if (close_launch | close_waiting) begin
      close_age <= 6'd0;
    end else if (close_age != 6'd63) begin
      close_age <= close_age + 6'd1;
    end
  end

  // The group is also kept one-hot, because it selects the 96 group select
  // flops and would otherwise load slot[3:2] beyond 16 sinks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_busy  <= 1'b0;
      slot      <= '0;
      group_hot <= 4'b0001;
    end else if (go) begin
      seq_busy <= slot != 4'd15;
      slot     <= slot + 4'd1;
      if (slot[1:0] == 2'd3) begin
        group_hot <= {group_hot[2:0], group_hot[3]};
      end
    end
  end

  // Subcarrier being broadcast
  logic       seq_sos;
  logic       seq_half;
  logic [2:0] seq_sel;
  logic       seq_in_band;
  logic       seq_close;
  logic       seq_flush;
  logic [2:0] seq_close_subband;

  assign close_waiting = seq_busy & seq_close & (slot <= 4'd12);

  always_ff @(posedge clk) begin
    if (launch | flush_launch) begin
      seq_sos           <= desc_sos;
      seq_half          <= desc_half;
      seq_sel           <= desc_sel;
      seq_in_band       <= desc_in_band & launch;
      seq_close         <= desc_close | flush_launch;
      seq_flush         <= flush_launch;
      seq_close_subband <= close_launch_subband;
    end
  end

  // Credits and pending selections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(VBF_CREDITS);
    end else begin
      credits <= credits + 3'(credit_return) - 3'(launch);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~({8{update_done}} & (8'd1 << update_subband)))
               | ({8{close_launch}} & (8'd1 << close_launch_subband));
    end
  end

  // Admission of the next beat 0, from the cycle in which slot 12 is issued.
  // smp_tready rises for a beat 0 only once that beat is seen at the port, so
  // that a subcarrier waits before it is accepted and never after. A start of
  // symbol waits until no subband is open and every update is in the
  // selection table. A subcarrier that closes a subband waits until its
  // slot 12, 15 cycles after beat 0 at the earliest, keeps 64 cycles from
  // the last reload. Beats after a core reset are dropped at full rate.
  logic admit_hold_next;
  logic running_next;
  logic next_first;
  logic sos_clear;
  logic close_clear;
  logic beat_open;

  assign admit_hold_next = start | (admit_hold & !(go & (slot == 4'd12)));
  assign running_next    = accept ? keep_beat : running;
  assign next_first      = accept ? last_beat : first_beat;
  assign sos_clear       = !open_valid & (pending == 8'd0);
  assign close_clear     = !next_close | (close_age >= 6'd47);
  assign beat_open       = smp_tvalid & !accept & (smp_tuser ? sos_clear : close_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_hold <= 1'b0;
      smp_tready <= 1'b0;
    end else begin
      admit_hold <= admit_hold_next;
      smp_tready <= !running_next | !next_first | (!admit_hold_next & beat_open);
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic       issue_half;
  logic [2:0] issue_sel;
  logic [3:0] issue_slot;
  logic       issue_load;

  assign issue_half = launch ? desc_half : seq_half;
  assign issue_sel  = launch ? desc_sel : seq_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_load  <= 1'b0;
      swap_read   <= 1'b0;
    end else begin
      issue_valid <= go;
      issue_load  <= go & (slot[1:0] == 2'd0);
      swap_read   <= launch & desc_swap;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= slot;
  end

  // Weight read address {half, subband, beam, group}, one copy for each half
  for (genvar h = 0; h < 2; h++) begin : gen_read
    logic       enable_copy;
    logic [7:0] address_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_copy <= 1'b0;
      end else begin
        enable_copy <= go;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      address_copy <= {issue_half, issue_sel, slot[1:0], slot[3:2]};
    end

    assign read_enable[h]  = enable_copy;
    assign read_address[h] = address_copy;
  end

  // Group select
  // One-hot per byte and group, with beats after an early TLAST masked off,
  // so that no select flop drives more than eight mux inputs.
  logic       select_clk;
  logic [3:0] select_byte [24];

  vbf_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (go & (slot[1:0] == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  for (genvar b = 0; b < 24; b++) begin : gen_select
    logic [3:0] select_copy;

    (* keep *)
    always_ff @(posedge select_clk) begin
      for (int g = 0; g < 4; g++) begin
        select_copy[g] <= group_hot[g] & received[3*g + b/8];
      end
    end

    assign select_byte[b] = select_copy;
  end

  logic [191:0] group_data;

  always_comb begin
    group_data = '0;
    for (int b = 0; b < 24; b++) begin
      for (int g = 0; g < 4; g++) begin
        group_data[8*b +: 8] = group_data[8*b +: 8] | (buffer[192*g + 8*b +: 8] & {8{select_byte[b][g]}});
      end
    end
  end

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================

  // One copy for each half of the die, each driving four tiles
  for (genvar h = 0; h < 2; h++) begin : gen_broadcast
    logic data_clk;

    logic         valid_copy;
    logic [3:0]   slot_copy;
    logic         in_band_copy;
    logic         close_copy;
    logic [191:0] data_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= issue_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      slot_copy    <= issue_slot;
      in_band_copy <= seq_in_band;
      close_copy   <= seq_close;
    end

    vbf_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (issue_load),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    (* keep *)
    always_ff @(posedge data_clk) begin
      data_copy <= group_data;
    end

    assign bc_valid[h]   = valid_copy;
    assign bc_slot[h]    = slot_copy;
    assign bc_in_band[h] = in_band_copy;
    assign bc_close[h]   = close_copy;
    assign bc_data[h]    = data_copy;
  end

  // ==========================================================================
  // Gather and history markers
  // ==========================================================================

  // Beam 0 leaves the tiles when slot 12 has passed the issue and broadcast
  // registers and the tile's own pipeline.
  localparam int BeamDelay = 2 + VBF_TILE_BEAM_DELAY;
  localparam int HeldDelay = 2 + VBF_TILE_HELD_DELAY;

  logic [BeamDelay-1:0] beam_marker;
  logic [HeldDelay-1:0] held_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_marker <= '0;
      held_marker <= '0;
    end else begin
      beam_marker <= {beam_marker[BeamDelay-2:0], go & (slot == 4'd12)};
      held_marker <= {held_marker[HeldDelay-2:0], go & (slot == 4'd15) & seq_close};
    end
  end

  logic marked_flush;

  always_ff @(posedge clk) begin
    if (go & (slot == 4'd12)) begin
      sc_sos       <= seq_sos;
      sc_sel       <= seq_sel;
      marked_flush <= seq_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (go & (slot == 4'd15) & seq_close) begin
      close_subband <= seq_close_subband;
    end
  end

  assign sc_valid    = beam_marker[BeamDelay-1] & !marked_flush;
  assign sc_flush    = beam_marker[BeamDelay-1] & marked_flush;
  assign close_valid = held_marker[HeldDelay-1];

endmodule
