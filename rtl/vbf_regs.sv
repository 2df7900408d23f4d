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
  input  logic         ev_discard,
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
  logic [7:0]  addr;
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
    we    <= access_we;
    addr  <= access_addr;
    wdata <= access_wdata;
  end

  assign write_now = access_now && we;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       hit_control;
  logic       hit_status;
  logic [3:0] hit_shift;
  logic [3:0] hit_end;
  logic       hit_select;

  assign hit_control = addr == 8'h00;
  assign hit_status  = addr == 8'h01;
  assign hit_select  = addr[7:4] == 4'h2;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      hit_shift[j] = addr == 8'(8'h04 + j);
      hit_end[j]   = addr == 8'(8'h08 + j);
    end
  end

  assign reg_subband = addr[3:1];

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
      .enable    ((write_now && hit_shift[j]) || !rst_n),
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
      .enable    ((write_now && hit_end[j]) || !rst_n),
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

  logic apply_pending;
  logic apply_at_swap;
  logic copy;
  logic active_clk;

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

  vbf_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (copy || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_shift <= '0;
      active_end   <= {8{12'd4095}};
    end else begin
      for (int j = 0; j < 4; j++) begin
        active_shift[32*j +: 32] <= shadow_shift[j];
        active_end[24*j +: 24]   <= shadow_end[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic [4:0] sticky;
  logic [4:0] events;
  logic [4:0] cleared;

  assign events  = {ev_wt_short, ev_discard, ev_sos_misplaced, ev_tlast_early, ev_tlast_missing};
  assign cleared = write_now && hit_status ? wdata[4:0] : 5'd0;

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
  logic [19:0] select_half;
  logic        select_low;
  logic        select_high;
  logic        read_clk;

  assign select_low  = hit_select && !addr[0];
  assign select_high = hit_select && addr[0];
  assign select_half = (reg_ranks[19:0] & {20{select_low}}) | (reg_ranks[39:20] & {20{select_high}});

  always_comb begin
    read_value = '0;
    if (hit_control) begin
      read_value[1:0] = {apply_at_swap, apply_pending};
    end
    if (hit_status) begin
      read_value[4:0]  = sticky;
      read_value[11:8] = {st_weights_valid, st_active_half, st_swap_pending, apply_pending};
    end
    for (int j = 0; j < 4; j++) begin
      if (hit_shift[j]) begin
        read_value = shadow_shift[j];
      end
      if (hit_end[j]) begin
        read_value[11:0]  = shadow_end[j][11:0];
        read_value[27:16] = shadow_end[j][23:12];
      end
    end
    if (select_low || select_high) begin
      for (int r = 0; r < 4; r++) begin
        read_value[8*r +: 5] = select_half[5*r +: 5];
      end
    end
  end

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
