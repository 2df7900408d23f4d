// ============================================================================
// vieste_bf_xcheck_tb.sv  Four-state check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module vieste_bf_xcheck_tb #(
  parameter realtime READY_DELAY = 4.0
);

  localparam realtime CORE_HALF    = 0.5;
  localparam realtime CFG_HALF     = 5.0;
  localparam realtime CFG_PHASE    = 0.25;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime TIME_LIMIT   = 20000.0;

  localparam int SYMBOLS         = 3;
  localparam int WAIT_LIMIT      = 2000;
  localparam int STATUS_POLLS    = 20;
  localparam int MAX_REPORTS     = 10;
  localparam int WEIGHTS_VALID   = 11;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h01;
  localparam logic [7:0] ADDR_SHIFT_0 = 8'h04;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [36:0]  scan_in    = '0;
  logic [36:0]  scan_out;

  logic [63:0]  smp_tdata  = '0;
  logic         smp_tvalid = 1'b0;
  logic         smp_tready;
  logic         smp_tlast  = 1'b0;
  logic [0:0]   smp_tuser  = 1'b0;

  logic [63:0]  bm_tdata;
  logic         bm_tvalid;
  logic         bm_tready  = 1'b1;
  logic         bm_tlast;
  logic [10:0]  bm_tuser;

  logic         wt_valid   = 1'b0;
  logic         wt_ready;
  logic [9:0]   wt_addr    = '0;
  logic [127:0] wt_data    = '0;
  logic         wt_commit  = 1'b0;

  logic         ctl_req    = 1'b0;
  logic         ctl_we     = 1'b0;
  logic [7:0]   ctl_addr   = '0;
  logic [31:0]  ctl_wdata  = '0;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;

  vieste_bf dut (.*);

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_HALF) cfg_clk = !cfg_clk;
  end

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  int errors;
  int beats_seen;
  int beats_sent;

  task automatic flag(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("FAIL %0.1f ns %s", $realtime, message);
    end
  endtask

  // Icarus 13 returns stale results from $isunknown on a concatenation, so
  // the bits are reduced by XOR instead.
  function automatic logic unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic abort(input string message);
    errors++;
    $display("FAIL %0.1f ns %s", $realtime, message);
    $display("XCHECK FAIL %0d errors", errors);
    $finish;
  endtask

  // Both resets are low from time zero, so time zero is the falling edge
  logic check_ready;
  logic check_core;
  logic check_cfg;
  logic core_released;

  initial begin
    check_ready   = 1'b0;
    check_core    = 1'b0;
    check_cfg     = 1'b0;
    core_released = 1'b0;
    #(READY_DELAY);
    check_ready = 1'b1;
  end

  always @(negedge core_clk) begin
    if (check_ready) begin
      if (unknown({smp_tready, wt_ready, bm_tvalid})) begin
        flag($sformatf("unknown handshake smp_tready=%b wt_ready=%b bm_tvalid=%b", smp_tready, wt_ready, bm_tvalid));
      end else if (!core_released && (smp_tready || wt_ready || bm_tvalid)) begin
        flag($sformatf("handshake high in core reset smp_tready=%b wt_ready=%b bm_tvalid=%b", smp_tready, wt_ready, bm_tvalid));
      end
    end

    if (check_core) begin
      if (unknown({bm_tlast, bm_tuser})) begin
        flag($sformatf("unknown bm_tlast=%b bm_tuser=%b", bm_tlast, bm_tuser));
      end
      if (unknown(scan_out)) begin
        flag($sformatf("unknown scan_out=%b", scan_out));
      end
      if (bm_tvalid === 1'b1 && unknown(bm_tdata)) begin
        flag($sformatf("unknown bm_tdata=%h with bm_tvalid", bm_tdata));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (check_cfg) begin
      if (unknown(ctl_ack)) begin
        flag("unknown ctl_ack");
      end else if (ctl_ack && !ctl_we && unknown(ctl_rdata)) begin
        flag($sformatf("unknown ctl_rdata=%h with ctl_ack on a read", ctl_rdata));
      end
    end
  end

  always @(posedge core_clk) begin
    if (bm_tvalid === 1'b1 && bm_tready) begin
      beats_seen++;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic wait_ack(input logic level);
    int cycles;
    cycles = 0;
    while (ctl_ack !== level) begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > WAIT_LIMIT / 10) begin
        abort($sformatf("timeout waiting for ctl_ack=%b", level));
      end
    end
  endtask

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data_in, output logic [31:0] data_out);
    @(posedge cfg_clk);
    ctl_req   <= 1'b1;
    ctl_we    <= write;
    ctl_addr  <= address;
    ctl_wdata <= data_in;
    @(posedge cfg_clk);
    wait_ack(1'b1);
    data_out = ctl_rdata;
    ctl_req <= 1'b0;
    @(posedge cfg_clk);
    wait_ack(1'b0);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  // ==========================================================================
  // Weight and sample ports
  // ==========================================================================

  int seed = 32'h0b5e_55ed;

  task automatic load_weights;
    int cycles;
    for (int word = 0; word < 1024; word++) begin
      wt_valid  <= 1'b1;
      wt_addr   <= word[9:0];
      wt_data   <= {$random(seed), $random(seed), $random(seed), $random(seed)};
      wt_commit <= (word == 1023);
      cycles = 0;
      @(posedge core_clk);
      while (wt_ready !== 1'b1) begin
        @(posedge core_clk);
        cycles++;
        if (cycles > WAIT_LIMIT) begin
          abort("timeout waiting for wt_ready");
        end
      end
    end
    wt_valid  <= 1'b0;
    wt_commit <= 1'b0;
  endtask

  task automatic send_subcarrier(input logic start_of_symbol);
    int cycles;
    for (int beat = 0; beat < 12; beat++) begin
      smp_tvalid <= 1'b1;
      smp_tdata  <= {$random(seed), $random(seed)};
      smp_tlast  <= (beat == 11);
      smp_tuser  <= start_of_symbol && (beat == 0);
      cycles = 0;
      @(posedge core_clk);
      while (smp_tready !== 1'b1) begin
        @(posedge core_clk);
        cycles++;
        if (cycles > WAIT_LIMIT) begin
          abort("timeout waiting for smp_tready");
        end
      end
    end
    smp_tvalid <= 1'b0;
    smp_tlast  <= 1'b0;
    smp_tuser  <= 1'b0;
    beats_sent += 4;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] read_data;
  logic        weights_ready;

  initial begin
    #(RESET_LENGTH);
    core_rst_n    = 1'b1;
    cfg_rst_n     = 1'b1;
    core_released = 1'b1;
    check_core    = 1'b1;
    check_cfg     = 1'b1;

    repeat (10) @(posedge core_clk);

    // Weights with register traffic alongside
    fork
      load_weights();
      begin
        register_write(ADDR_SHIFT_0, 32'h8888_8888);
        register_write(ADDR_CONTROL, 32'h0000_0001);
        register_read(ADDR_SHIFT_0, read_data);
        if (read_data !== 32'h8888_8888) begin
          flag($sformatf("SHIFT_0 reads %h", read_data));
        end
      end
    join

    weights_ready = 1'b0;
    for (int poll = 0; poll < STATUS_POLLS && !weights_ready; poll++) begin
      register_read(ADDR_STATUS, read_data);
      weights_ready = (read_data[WEIGHTS_VALID] === 1'b1);
    end
    if (!weights_ready) begin
      abort("WEIGHTS_VALID never set");
    end

    // Three symbols, so that the third runs on a ranked selection
    @(posedge core_clk);
    fork
      begin
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
          for (int subcarrier = 0; subcarrier < 4; subcarrier++) begin
            send_subcarrier(subcarrier == 0);
          end
        end
      end
      begin
        repeat (30) @(posedge core_clk);
        bm_tready <= 1'b0;
        repeat (40) @(posedge core_clk);
        bm_tready <= 1'b1;
      end
    join

    for (int cycle = 0; cycle < WAIT_LIMIT && beats_seen < beats_sent; cycle++) begin
      @(posedge core_clk);
    end
    if (beats_seen != beats_sent) begin
      flag($sformatf("%0d beam beats out of %0d", beats_seen, beats_sent));
    end

    register_read(ADDR_STATUS, read_data);
    repeat (20) @(posedge core_clk);

    $display("beam beats %0d, status %h", beats_seen, read_data);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    abort("simulation time limit");
  end

endmodule
