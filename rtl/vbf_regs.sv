// ============================================================================
// vbf_regs.sv  Register file on the core clock
// ============================================================================

module vbf_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access_req,
  input  logic         access_we,
  input  logic [7:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_ack,
  output logic [31:0]  access_rdata,

  output logic [127:0] active_shift,
  output logic [95:0]  active_end,
  input  logic         apply_sos,
  input  logic         apply_swap,

  input  logic         ev_tlast_missing,
  input  logic         ev_tlast_early,
  input  logic         ev_sos_misplaced,
  input  logic         ev_wt_short,

  input  logic         st_swap_pending,
  input  logic         st_active_half,
  input  logic         st_weights_valid,

  output logic [2:0]   reg_subband,
  input  logic [39:0]  reg_ranks
);

  // ---------------------------------------------------------------------------
  // Access from the register port
  // ---------------------------------------------------------------------------

  logic        requested;
  logic        start;
  logic        access_now;
  logic        capture_clk;
  logic        write_now;
  logic        we;
  logic [31:0] wdata;

  vbf_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_req),
    .sync_out (requested)
  );

  assign start = requested && !access_ack && !access_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_now <= 1'b0;
    end else begin
      access_now <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (access_now) begin
      access_ack <= 1'b1;
    end else if (!requested) begin
      access_ack <= 1'b0;
    end
  end

  // The held fields from the cfg side are stable once the request is seen.
  vbf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    we          <= access_we;
    wdata       <= access_wdata;
    reg_subband <= access_addr[3:1];
  end

  assign write_now = access_now && we;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // The address is decoded before capture, and each select is kept once for
  // every field of the read word that it steers, because one held address
  // bit would reach about 50 mux inputs.
  logic       decode_control;
  logic       decode_status;
  logic [3:0] decode_shift;
  logic [3:0] decode_end;
  logic [1:0] decode_select;

  assign decode_control   = access_addr == 8'h00;
  assign decode_status    = access_addr == 8'h01;
  assign decode_select[0] = access_addr[7:4] == 4'h2 && !access_addr[0];
  assign decode_select[1] = access_addr[7:4] == 4'h2 && access_addr[0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      decode_shift[j] = access_addr == 8'(8'h04 + j);
      decode_end[j]   = access_addr == 8'(8'h08 + j);
    end
  end

  logic       hit_control;
  logic       hit_status;
  logic       clear_status;
  logic [3:0] hit_shift  [4];
  logic [3:0] hit_end    [2];
  logic [1:0] hit_select [2];

  always_ff @(posedge capture_clk) begin
    hit_control  <= decode_control;
    hit_status   <= decode_status;
    clear_status <= decode_status && access_we;
  end

  // One copy for each byte of a shift word
  for (genvar b = 0; b < 4; b++) begin : g_shift_select
    vbf_copy_reg #(.Width(4)) u_copy (
      .clk   (capture_clk),
      .d     (decode_shift),
      .q     (hit_shift[b])
    );
  end

  // One copy for each END field, and one for each pair of ranks
  for (genvar h = 0; h < 2; h++) begin : g_field_select
    vbf_copy_reg #(.Width(4)) u_end (
      .clk   (capture_clk),
      .d     (decode_end),
      .q     (hit_end[h])
    );

    vbf_copy_reg #(.Width(2)) u_select (
      .clk   (capture_clk),
      .d     (decode_select),
      .q     (hit_select[h])
    );
  end

  // ---------------------------------------------------------------------------
  // Shadow set
  // ---------------------------------------------------------------------------

  logic [31:0] shift_wdata;
  logic [31:0] shadow_shift [4];
  logic [23:0] shadow_end   [4];

  // Shifts above 10 are stored as 10.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (wdata[4*i +: 4] > 4'd10) begin
        shift_wdata[4*i +: 4] = 4'd10;
      end else begin
        shift_wdata[4*i +: 4] = wdata[4*i +: 4];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_shadow
    logic        shift_clk;
    logic        end_clk;
    logic [31:0] shift;
    logic [23:0] ends;

    vbf_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    ((write_now && hit_shift[3][j]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      if (!rst_n) begin
        shift <= '0;
      end else begin
        shift <= shift_wdata;
      end
    end

    vbf_clock_gate u_end_gate (
      .clk       (clk),
      .enable    ((write_now && hit_end[1][j]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (end_clk)
    );

    always_ff @(posedge end_clk) begin
      if (!rst_n) begin
        ends <= {12'd4095, 12'd4095};
      end else begin
        ends <= {wdata[27:16], wdata[11:0]};
      end
    end

    assign shadow_shift[j] = shift;
    assign shadow_end[j]   = ends;
  end

  // ---------------------------------------------------------------------------
  // Active set
  // ---------------------------------------------------------------------------

  logic         apply_pending;
  logic         apply_at_swap;
  logic         copy;
  logic         copy_now;
  logic         active_clk;
  logic [15:0]  bypass;
  logic [95:0]  active_end_held;
  logic [95:0]  shadow_end_flat;

  assign copy = apply_pending && (apply_at_swap ? apply_swap : apply_sos);

  // A CONTROL write in the copy cycle leaves a new request pending, because
  // it takes effect after that start of symbol.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
      apply_at_swap <= 1'b0;
    end else if (write_now && hit_control && wdata[0]) begin
      apply_pending <= 1'b1;
      apply_at_swap <= wdata[1];
    end else if (copy) begin
      apply_pending <= 1'b0;
      apply_at_swap <= 1'b0;
    end
  end

  // The copy is made one cycle after the beat that asks for it. Its request
  // comes from the sample port, and the gate's copies stand next to the
  // tiles across the die, so a gate enable taken straight from the port
  // missed the period by over 500 ps. The feeder's lookup in the copy cycle
  // reads the shadow ENDs through the bypass below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_now <= 1'b0;
    end else begin
      copy_now <= copy;
    end
  end

  // One copy of the copy cycle for each 6 bits of the END bypass, since each
  // mux can take the select in both polarities
  for (genvar c = 0; c < 16; c++) begin : g_bypass
    vbf_copy_reg #(.Width(1)) u_copy (
      .clk   (clk),
      .d     (copy && rst_n),
      .q     (bypass[c])
    );
  end

  vbf_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (copy_now || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      shadow_end_flat[24*j +: 24] = shadow_end[j];
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_shift    <= '0;
      active_end_held <= {8{12'd4095}};
    end else begin
      for (int j = 0; j < 4; j++) begin
        active_shift[32*j +: 32] <= shadow_shift[j];
      end
      active_end_held <= shadow_end_flat;
    end
  end

  always_comb begin
    for (int i = 0; i < 96; i++) begin
      active_end[i] = bypass[i / 6] ? shadow_end_flat[i] : active_end_held[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // Bit 3 of STATUS is not used
  logic [3:0] sticky;
  logic [3:0] events;
  logic [3:0] cleared;

  assign events  = {ev_wt_short, ev_sos_misplaced, ev_tlast_early, ev_tlast_missing};
  assign cleared = access_now && clear_status ? {wdata[4], wdata[2:0]} : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~cleared) | events;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] read_shadow;
  logic [31:0] read_control;
  logic [31:0] read_status;
  logic [31:0] shift_mask [4];
  logic [31:0] end_word   [4];
  logic [31:0] end_mask   [4];
  logic [31:0] table_word [2];
  logic [31:0] table_mask [2];
  logic        read_clk;

  for (genvar j = 0; j < 4; j++) begin : g_shadow_read
    assign shift_mask[j] = {{8{hit_shift[3][j]}}, {8{hit_shift[2][j]}}, {8{hit_shift[1][j]}}, {8{hit_shift[0][j]}}};
    assign end_word[j]   = {4'd0, shadow_end[j][23:12], 4'd0, shadow_end[j][11:0]};
    assign end_mask[j]   = {4'd0, {12{hit_end[1][j]}}, 4'd0, {12{hit_end[0][j]}}};
  end

  // Word h of a subband holds ranks 4h to 4h+3, one byte each
  for (genvar h = 0; h < 2; h++) begin : g_table_read
    assign table_word[h] = {3'd0, reg_ranks[20*h+15 +: 5], 3'd0, reg_ranks[20*h+10 +: 5], 3'd0, reg_ranks[20*h+5 +: 5], 3'd0, reg_ranks[20*h +: 5]};
    assign table_mask[h] = {{16{hit_select[1][h]}}, {16{hit_select[0][h]}}};
  end

  assign read_control = {30'd0, apply_at_swap && hit_control, apply_pending && hit_control};
  assign read_status  = {20'd0, {st_weights_valid, st_active_half, st_swap_pending, apply_pending} & {4{hit_status}}, 3'd0, sticky[3] & hit_status, 1'b0, sticky[2:0] & {3{hit_status}}};

  always_comb begin
    read_shadow = '0;
    for (int j = 0; j < 4; j++) begin
      read_shadow = read_shadow | (shadow_shift[j] & shift_mask[j]) | (end_word[j] & end_mask[j]);
    end
  end

  assign read_value = read_control | read_status | read_shadow | (table_word[0] & table_mask[0]) | (table_word[1] & table_mask[1]);

  // No reset here, so that a core reset during the acknowledge cannot hand
  // the cfg side cleared data.
  vbf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_now && !we),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= read_value;
  end

endmodule
