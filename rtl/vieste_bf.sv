// ============================================================================
// vieste_bf.sv  Vieste-BF top level
// ============================================================================

module vieste_bf (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out,

  input  logic [63:0]  smp_tdata,
  input  logic         smp_tvalid,
  output logic         smp_tready,
  input  logic         smp_tlast,
  input  logic [0:0]   smp_tuser,

  output logic [63:0]  bm_tdata,
  output logic         bm_tvalid,
  input  logic         bm_tready,
  output logic         bm_tlast,
  output logic [10:0]  bm_tuser,

  input  logic         wt_valid,
  output logic         wt_ready,
  input  logic [9:0]   wt_addr,
  input  logic [127:0] wt_data,
  input  logic         wt_commit,

  input  logic         ctl_req,
  input  logic         ctl_we,
  input  logic [7:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  vbf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  vbf_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (cfg_rst_sync_n)
  );

  // Core reset fanout tree
  // The top's own logic is released one cycle after the synchronizer and the
  // tiles two cycles after it, through one register for each half and one for
  // each tile.
  logic       rst_n;
  logic [1:0] rst_half_n;
  logic [7:0] rst_tile_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst_n      <= core_rst_sync_n;
    rst_half_n <= {2{core_rst_sync_n}};
    rst_tile_n <= {{4{rst_half_n[1]}}, {4{rst_half_n[0]}}};
  end

  // Port handshakes
  // The pin itself gates the ready and valid outputs, because the synchronized
  // reset reaches the units behind them only at the fourth edge after the pin
  // falls. A transfer that the units see in those edges is cleared by the
  // reset that follows.
  logic feeder_ready;
  logic weight_ready;
  logic gather_valid;

  assign smp_tready = feeder_ready & core_rst_n;
  assign wt_ready   = weight_ready & core_rst_n;
  assign bm_tvalid  = gather_valid & core_rst_n;

  // ==========================================================================
  // Feeder and weight load
  // ==========================================================================

  logic [127:0]       active_shift;
  logic [95:0]        active_end;
  logic               apply_sos;
  logic               apply_swap;
  logic               weights_valid;
  logic               active_half;
  logic               swap_pending;
  logic               write_waiting;
  logic               swap_read;
  logic [1:0]         read_enable;
  logic [1:0][7:0]    read_address;
  logic [7:0]         write_enable;
  logic [1:0][7:0]    write_address;
  logic [1:0][127:0]  write_data;
  logic [1:0]         bc_valid;
  logic [1:0][3:0]    bc_slot;
  logic [1:0]         bc_in_band;
  logic [1:0]         bc_close;
  logic [1:0][191:0]  bc_data;
  logic               ev_tlast_missing;
  logic               ev_tlast_early;
  logic               ev_sos_misplaced;
  logic               ev_wt_short;
  logic               close_valid;
  logic [2:0]         close_subband;
  logic               sc_valid;
  logic               sc_flush;
  logic               sc_sos;
  logic [2:0]         sc_sel;
  logic               credit_return;
  logic               update_done;
  logic [2:0]         update_subband;

  vbf_feeder u_feeder (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .smp_tdata        (smp_tdata),
    .smp_tvalid       (smp_tvalid),
    .smp_tready       (feeder_ready),
    .smp_tlast        (smp_tlast),
    .smp_tuser        (smp_tuser[0]),
    .active_end       (active_end),
    .apply_sos        (apply_sos),
    .weights_valid    (weights_valid),
    .active_half      (active_half),
    .apply_swap       (apply_swap),
    .write_waiting    (write_waiting),
    .swap_read        (swap_read),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .bc_valid         (bc_valid),
    .bc_slot          (bc_slot),
    .bc_in_band       (bc_in_band),
    .bc_close         (bc_close),
    .bc_data          (bc_data),
    .ev_tlast_missing (ev_tlast_missing),
    .ev_tlast_early   (ev_tlast_early),
    .ev_sos_misplaced (ev_sos_misplaced),
    .close_valid      (close_valid),
    .close_subband    (close_subband),
    .sc_valid         (sc_valid),
    .sc_flush         (sc_flush),
    .sc_sos           (sc_sos),
    .sc_sel           (sc_sel),
    .credit_return    (credit_return),
    .update_done      (update_done),
    .update_subband   (update_subband)
  );

  vbf_weight_load u_weight_load (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wt_valid      (wt_valid),
    .wt_ready      (weight_ready),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .wt_commit     (wt_commit),
    .read_enable   (read_enable),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_waiting (write_waiting),
    .apply_sos     (apply_sos),
    .apply_swap    (apply_swap),
    .swap_read     (swap_read),
    .active_half   (active_half),
    .weights_valid (weights_valid),
    .swap_pending  (swap_pending),
    .ev_wt_short   (ev_wt_short)
  );

  // ==========================================================================
  // Tiles and weight SRAMs
  // ==========================================================================

  // Tiles 0 to 3 take the west copy of the broadcast and read address, tiles
  // 4 to 7 the east copy.
  logic [1023:0] weight_data;
  logic [7:0]    beam_valid;
  logic [15:0]   beam_index;
  logic [255:0]  beam_data;
  logic [7:0]    esum_req;
  logic [7:0]    esum_valid;
  logic [255:0]  esum_data;

  vbf_weight_ram u_weight_ram0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (weight_data[127:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  vbf_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (rst_tile_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .bc_valid   (bc_valid[0]),
    .bc_slot    (bc_slot[0]),
    .bc_in_band (bc_in_band[0]),
    .bc_close   (bc_close[0]),
    .bc_data    (bc_data[0]),
    .wgt_data   (weight_data[127:0]),
    .shift      (active_shift[15:0]),
    .beam_valid (beam_valid[0]),
    .beam_index (beam_index[1:0]),
    .beam_data  (beam_data[31:0]),
    .esum_req   (esum_req[0]),
    .esum_valid (esum_valid[0]),
    .esum_data  (esum_data[31:0])
  );

  vbf_weight_ram u_weight_ram1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (weight_data[255:128]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  vbf_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (rst_tile_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .bc_valid   (bc_valid[0]),
    .bc_slot    (bc_slot[0]),
    .bc_in_band (bc_in_band[0]),
    .bc_close   (bc_close[0]),
    .bc_data    (bc_data[0]),
    .wgt_data   (weight_data[255:128]),
    .shift      (active_shift[31:16]),
    .beam_valid (beam_valid[1]),
    .beam_index (beam_index[3:2]),
    .beam_data  (beam_data[63:32]),
    .esum_req   (esum_req[1]),
    .esum_valid (esum_valid[1]),
    .esum_data  (esum_data[63:32])
  );

  vbf_weight_ram u_weight_ram2 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (weight_data[383:256]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  vbf_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (rst_tile_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .bc_valid   (bc_valid[0]),
    .bc_slot    (bc_slot[0]),
    .bc_in_band (bc_in_band[0]),
    .bc_close   (bc_close[0]),
    .bc_data    (bc_data[0]),
    .wgt_data   (weight_data[383:256]),
    .shift      (active_shift[47:32]),
    .beam_valid (beam_valid[2]),
    .beam_index (beam_index[5:4]),
    .beam_data  (beam_data[95:64]),
    .esum_req   (esum_req[2]),
    .esum_valid (esum_valid[2]),
    .esum_data  (esum_data[95:64])
  );

  vbf_weight_ram u_weight_ram3 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (weight_data[511:384]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  vbf_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (rst_tile_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .bc_valid   (bc_valid[0]),
    .bc_slot    (bc_slot[0]),
    .bc_in_band (bc_in_band[0]),
    .bc_close   (bc_close[0]),
    .bc_data    (bc_data[0]),
    .wgt_data   (weight_data[511:384]),
    .shift      (active_shift[63:48]),
    .beam_valid (beam_valid[3]),
    .beam_index (beam_index[7:6]),
    .beam_data  (beam_data[127:96]),
    .esum_req   (esum_req[3]),
    .esum_valid (esum_valid[3]),
    .esum_data  (esum_data[127:96])
  );

  vbf_weight_ram u_weight_ram4 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (weight_data[639:512]),
    .write_enable  (write_enable[4]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  vbf_tile u_tile4 (
    .core_clk   (core_clk),
    .core_rst_n (rst_tile_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .bc_valid   (bc_valid[1]),
    .bc_slot    (bc_slot[1]),
    .bc_in_band (bc_in_band[1]),
    .bc_close   (bc_close[1]),
    .bc_data    (bc_data[1]),
    .wgt_data   (weight_data[639:512]),
    .shift      (active_shift[79:64]),
    .beam_valid (beam_valid[4]),
    .beam_index (beam_index[9:8]),
    .beam_data  (beam_data[159:128]),
    .esum_req   (esum_req[4]),
    .esum_valid (esum_valid[4]),
    .esum_data  (esum_data[159:128])
  );

  vbf_weight_ram u_weight_ram5 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (weight_data[767:640]),
    .write_enable  (write_enable[5]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  vbf_tile u_tile5 (
    .core_clk   (core_clk),
    .core_rst_n (rst_tile_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .bc_valid   (bc_valid[1]),
    .bc_slot    (bc_slot[1]),
    .bc_in_band (bc_in_band[1]),
    .bc_close   (bc_close[1]),
    .bc_data    (bc_data[1]),
    .wgt_data   (weight_data[767:640]),
    .shift      (active_shift[95:80]),
    .beam_valid (beam_valid[5]),
    .beam_index (beam_index[11:10]),
    .beam_data  (beam_data[191:160]),
    .esum_req   (esum_req[5]),
    .esum_valid (esum_valid[5]),
    .esum_data  (esum_data[191:160])
  );

  vbf_weight_ram u_weight_ram6 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (weight_data[895:768]),
    .write_enable  (write_enable[6]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  vbf_tile u_tile6 (
    .core_clk   (core_clk),
    .core_rst_n (rst_tile_n[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .bc_valid   (bc_valid[1]),
    .bc_slot    (bc_slot[1]),
    .bc_in_band (bc_in_band[1]),
    .bc_close   (bc_close[1]),
    .bc_data    (bc_data[1]),
    .wgt_data   (weight_data[895:768]),
    .shift      (active_shift[111:96]),
    .beam_valid (beam_valid[6]),
    .beam_index (beam_index[13:12]),
    .beam_data  (beam_data[223:192]),
    .esum_req   (esum_req[6]),
    .esum_valid (esum_valid[6]),
    .esum_data  (esum_data[223:192])
  );

  vbf_weight_ram u_weight_ram7 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (weight_data[1023:896]),
    .write_enable  (write_enable[7]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  vbf_tile u_tile7 (
    .core_clk   (core_clk),
    .core_rst_n (rst_tile_n[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .bc_valid   (bc_valid[1]),
    .bc_slot    (bc_slot[1]),
    .bc_in_band (bc_in_band[1]),
    .bc_close   (bc_close[1]),
    .bc_data    (bc_data[1]),
    .wgt_data   (weight_data[1023:896]),
    .shift      (active_shift[127:112]),
    .beam_valid (beam_valid[7]),
    .beam_index (beam_index[15:14]),
    .beam_data  (beam_data[255:224]),
    .esum_req   (esum_req[7]),
    .esum_valid (esum_valid[7]),
    .esum_data  (esum_data[255:224])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[36:32] = '0;

  // ==========================================================================
  // Beam selection and output
  // ==========================================================================

  logic [2:0]  take_subband;
  logic [39:0] take_ranks;
  logic        e_valid;
  logic [4:0]  e_beam;
  logic [31:0] e_value;
  logic [2:0]  e_subband;
  logic        table_write;
  logic [2:0]  table_subband;
  logic [39:0] table_ranks;
  logic [2:0]  reg_subband;
  logic [39:0] reg_ranks;

  vbf_gather u_gather (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tile_beam_valid (beam_valid),
    .tile_beam_index (beam_index),
    .tile_beam_data  (beam_data),
    .sc_valid        (sc_valid),
    .sc_flush        (sc_flush),
    .sc_sos          (sc_sos),
    .sc_sel          (sc_sel),
    .take_subband    (take_subband),
    .take_ranks      (take_ranks),
    .credit_return   (credit_return),
    .bm_tdata        (bm_tdata),
    .bm_tvalid       (gather_valid),
    .bm_tlast        (bm_tlast),
    .bm_tuser        (bm_tuser),
    .bm_tready       (bm_tready)
  );

  vbf_history u_history (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .close_valid   (close_valid),
    .close_subband (close_subband),
    .esum_req      (esum_req),
    .esum_valid    (esum_valid),
    .esum_data     (esum_data),
    .e_valid       (e_valid),
    .e_beam        (e_beam),
    .e_value       (e_value),
    .e_subband     (e_subband)
  );

  vbf_sorter u_sorter (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .e_valid        (e_valid),
    .e_beam         (e_beam),
    .e_value        (e_value),
    .e_subband      (e_subband),
    .wr_en          (table_write),
    .wr_subband     (table_subband),
    .wr_ranks       (table_ranks),
    .update_done    (update_done),
    .update_subband (update_subband)
  );

  vbf_select_table u_select_table (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_en        (table_write),
    .wr_subband   (table_subband),
    .wr_ranks     (table_ranks),
    .take_subband (take_subband),
    .take_ranks   (take_ranks),
    .reg_subband  (reg_subband),
    .reg_ranks    (reg_ranks)
  );

  // ==========================================================================
  // Register file and port
  // ==========================================================================

  logic        access_req;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  vbf_reg_port u_reg_port (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_sync_n),
    .scan_en      (scan_en),
    .ctl_req      (ctl_req),
    .ctl_we       (ctl_we),
    .ctl_addr     (ctl_addr),
    .ctl_wdata    (ctl_wdata),
    .ctl_ack      (ctl_ack),
    .ctl_rdata    (ctl_rdata),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  vbf_regs u_regs (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .access_req       (access_req),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .active_shift     (active_shift),
    .active_end       (active_end),
    .apply_sos        (apply_sos),
    .apply_swap       (apply_swap),
    .ev_tlast_missing (ev_tlast_missing),
    .ev_tlast_early   (ev_tlast_early),
    .ev_sos_misplaced (ev_sos_misplaced),
    .ev_wt_short      (ev_wt_short),
    .st_swap_pending  (swap_pending),
    .st_active_half   (active_half),
    .st_weights_valid (weights_valid),
    .reg_subband      (reg_subband),
    .reg_ranks        (reg_ranks)
  );

endmodule
