// ============================================================================
// vieste_bf_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module vieste_bf_tb;

  // ==========================================================================
  // Record codes
  // ==========================================================================

  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_BARRIER        = 8'h01;
  localparam logic [7:0] OP_MODE           = 8'h02;
  localparam logic [7:0] OP_COMMAND_REPEAT = 8'h03;
  localparam logic [7:0] OP_BEAT           = 8'h10;
  localparam logic [7:0] OP_SAMPLE_IDLE    = 8'h11;
  localparam logic [7:0] OP_SAMPLE_RELEASE = 8'h12;
  localparam logic [7:0] OP_SAMPLE_REPEAT  = 8'h13;
  localparam logic [7:0] OP_WORD           = 8'h20;
  localparam logic [7:0] OP_WEIGHT_IDLE    = 8'h21;
  localparam logic [7:0] OP_WEIGHT_RELEASE = 8'h22;
  localparam logic [7:0] OP_WRITE          = 8'h30;
  localparam logic [7:0] OP_READ           = 8'h31;
  localparam logic [7:0] OP_POLL           = 8'h32;
  localparam logic [7:0] OP_CFG_IDLE       = 8'h33;
  localparam logic [7:0] OP_CFG_RELEASE    = 8'h34;
  localparam logic [7:0] OP_CFG_SWEEP      = 8'h35;
  localparam logic [7:0] OP_CORE_SWEEP     = 8'h36;
  localparam logic [7:0] OP_RESET_ASSERT   = 8'h40;
  localparam logic [7:0] OP_RESET_RELEASE  = 8'h41;

  localparam logic [7:0] EXP_END           = 8'h00;
  localparam logic [7:0] EXP_BEAT          = 8'h10;
  localparam logic [7:0] EXP_RESET         = 8'h11;
  localparam logic [7:0] EXP_ALTERNATIVE   = 8'h12;
  localparam logic [7:0] EXP_REPEAT        = 8'h13;

  localparam int RESET_CORE = 1;
  localparam int RESET_CFG  = 2;

  localparam int SAMPLE_FILE_DEPTH  = 32768;
  localparam int COMMAND_FILE_DEPTH = 16384;
  localparam int EXPECT_FILE_DEPTH  = 16384;
  localparam int SAMPLE_DEPTH       = 65536;
  localparam int COMMAND_DEPTH      = 32768;
  localparam int EXPECT_DEPTH       = 32768;
  localparam int SOURCE_DEPTH       = 8192;

  localparam int  ACCESS_LIMIT  = 2000;
  localparam int  STALL_LIMIT   = 40000;
  localparam int  MAX_ERRORS    = 8;
  localparam int  LATENCY_LIMIT = 44;
  localparam int  ADMIT_CYCLES  = 16;
  localparam int  READY_SETTLE  = 200;
  localparam real CFG_PERIOD    = 10.0;
  localparam real CFG_DRIVE     = 1.0;
  localparam real RESET_NS      = 40.0;
  localparam real ACK_GRACE_NS  = 30.0;

  localparam int SAMPLE  = 0;
  localparam int WEIGHT  = 1;
  localparam int CONFIG  = 2;
  localparam int CONTROL = 3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         scan_en;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;

  logic [63:0]  smp_tdata;
  logic         smp_tvalid;
  logic         smp_tready;
  logic         smp_tlast;
  logic         smp_tuser;

  logic [63:0]  bm_tdata;
  logic         bm_tvalid;
  logic         bm_tready;
  logic         bm_tlast;
  logic [10:0]  bm_tuser;

  logic         wt_valid;
  logic         wt_ready;
  logic [9:0]   wt_addr;
  logic [127:0] wt_data;
  logic         wt_commit;

  logic         ctl_req;
  logic         ctl_we;
  logic [7:0]   ctl_addr;
  logic [31:0]  ctl_wdata;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;

  // Both input streams are offered in every cycle of a core reset, so that
  // a ready output would take a transfer.
  logic         reset_offer = 1'b1;
  logic         smp_valid_in;
  logic         wt_valid_in;

  assign smp_valid_in = smp_tvalid | reset_offer;
  assign wt_valid_in  = wt_valid | reset_offer;

  vieste_bf dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_valid_in),
    .smp_tready (smp_tready),
    .smp_tlast  (smp_tlast),
    .smp_tuser  (smp_tuser),
    .bm_tdata   (bm_tdata),
    .bm_tvalid  (bm_tvalid),
    .bm_tready  (bm_tready),
    .bm_tlast   (bm_tlast),
    .bm_tuser   (bm_tuser),
    .wt_valid   (wt_valid_in),
    .wt_ready   (wt_ready),
    .wt_addr    (wt_addr),
    .wt_data    (wt_data),
    .wt_commit  (wt_commit),
    .ctl_req    (ctl_req),
    .ctl_we     (ctl_we),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [95:0]  sample_file  [SAMPLE_FILE_DEPTH];
  logic [191:0] command_file [COMMAND_FILE_DEPTH];
  logic [127:0] expect_file  [EXPECT_FILE_DEPTH];

  logic [95:0]  sample_mem   [SAMPLE_DEPTH];
  logic [191:0] command_mem  [COMMAND_DEPTH];
  logic [127:0] expect_mem   [EXPECT_DEPTH];

  string test_name;
  real   core_period;
  int    seed;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // A repeat record copies the block of records in front of it again, and
  // each copy of a beam record moves to the next subcarrier. Each expansion
  // returns 0 when its memory overflows, a repeat has nothing in front of it
  // or the file has no end record.
  function automatic bit expand_samples();
    int out;
    int size;
    out = 0;
    for (int i = 0; i < SAMPLE_FILE_DEPTH; i++) begin
      if (sample_file[i][95:88] == OP_SAMPLE_REPEAT) begin
        size = int'(sample_file[i][87:64]);
        for (int copy = 0; copy < int'(sample_file[i][31:0]); copy++) begin
          for (int k = 0; k < size; k++) begin
            if (out >= SAMPLE_DEPTH || out < size)
              return 0;
            sample_mem[out] = sample_mem[out - size];
            out++;
          end
        end
      end else begin
        if (out >= SAMPLE_DEPTH)
          return 0;
        sample_mem[out] = sample_file[i];
        out++;
        if (sample_file[i][95:88] == OP_END)
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit expand_commands();
    int out;
    int size;
    out = 0;
    for (int i = 0; i < COMMAND_FILE_DEPTH; i++) begin
      if (command_file[i][191:184] == OP_COMMAND_REPEAT) begin
        size = int'(command_file[i][183:160]);
        for (int copy = 0; copy < int'(command_file[i][159:128]); copy++) begin
          for (int k = 0; k < size; k++) begin
            if (out >= COMMAND_DEPTH || out < size)
              return 0;
            command_mem[out] = command_mem[out - size];
            out++;
          end
        end
      end else begin
        if (out >= COMMAND_DEPTH)
          return 0;
        command_mem[out] = command_file[i];
        out++;
        if (command_file[i][191:184] == OP_END)
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit expand_expected();
    int out;
    int size;
    out = 0;
    for (int i = 0; i < EXPECT_FILE_DEPTH; i++) begin
      if (expect_file[i][127:120] == EXP_REPEAT) begin
        size = int'(expect_file[i][63:32]);
        for (int copy = 0; copy < int'(expect_file[i][31:0]); copy++) begin
          for (int k = 0; k < size; k++) begin
            if (out >= EXPECT_DEPTH || out < size)
              return 0;
            expect_mem[out] = expect_mem[out - size];
            if (expect_mem[out][127:120] == EXP_BEAT)
              expect_mem[out][107:88] = expect_mem[out][107:88] + 20'd1;
            out++;
          end
        end
      end else begin
        if (out >= EXPECT_DEPTH)
          return 0;
        expect_mem[out] = expect_file[i];
        out++;
        if (expect_file[i][127:120] == EXP_END)
          return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================

  int    errors;
  string first_error;

  task automatic fail(string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // set at declaration, ahead of every initial block
  real    cfg_stretch = 0.0;
  bit     started     = 1'b0;
  bit     checking    = 1'b0;
  longint cycle       = 0;

  initial begin
    core_clk = 1'b0;
    wait (started);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // cfg_clk starts off the core edges, and a stretch moves its phase by 0.3 ns,
  // which never lands a cfg edge on a core edge.
  initial begin
    cfg_clk = 1'b0;
    wait (started);
    #0.35;
    forever begin
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      if (cfg_stretch > 0.0) begin
        #(cfg_stretch);
        cfg_stretch = 0.0;
      end
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Inputs change shortly after a rising edge and outputs are read at the
  // falling edge, so the design and the bench never race on one edge.
  task automatic core_step();
    @(posedge core_clk);
    #(0.2 * core_period);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_DRIVE);
  endtask

  // ==========================================================================
  // Shared state
  // ==========================================================================

  int  arrived [4]  = '{default: 0};
  int  released     = 0;
  int  drain_target = -1;
  bit  finished [4] = '{default: 1'b0};
  int  core_cut     = 0;
  int  cfg_cut      = 0;

  bit  ready_random = 1'b0;
  int  ready_on;
  int  ready_off;
  bit  sample_gaps;
  bit  weight_gaps;
  bit  measure;

  real core_assert_time;
  real core_release_time;
  real cfg_assert_time;
  real cfg_release_time;
  bit  pulse_done = 1'b1;
  longint last_progress;

  // sample accounting
  int     subcarriers;
  int     current_source;
  longint accept_cycle [SOURCE_DEPTH];
  bit     full_rate    [SOURCE_DEPTH];
  longint last_beat_cycle;
  longint kept_cycle;
  longint offered_cycle;
  longint window_start_cycle;
  longint window_end_cycle;
  int     window_start_count;
  int     window_end_count;
  real    window_start_time;
  real    window_end_time;

  // beam checking
  int     expect_ptr;
  int     beats_checked;
  int     beat_in_subcarrier;
  longint valid_since;
  bit     valid_seen;
  longint ready_low_cycle;
  int     latency_max;
  int     latency_count;
  bit     alt_active;
  bit     alt_late_alive;
  bit     alt_early_alive;
  int     alt_late_ptr;
  int     alt_late_end;
  int     alt_early_ptr;
  int     alt_early_end;

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    core_rst_n       = 1'b0;
    reset_offer      = 1'b1;
    smp_tvalid       = 1'b0;
    wt_valid         = 1'b0;
    core_assert_time = $realtime;
    cut_expected();
  endtask

  task automatic core_reset_release();
    core_rst_n        = 1'b1;
    reset_offer       = 1'b0;
    core_release_time = $realtime;
  endtask

  // A reset starts at a random point of a core cycle, away from both edges
  // and counted from the drive point.
  function automatic real reset_offset();
    real offset;
    do
      offset = real'($urandom_range(95, 5)) / 100.0;
    while ((offset > 0.27 && offset < 0.33) || (offset > 0.77 && offset < 0.83));
    return offset * core_period;
  endfunction

  task automatic cfg_reset_assert();
    cfg_rst_n       = 1'b0;
    ctl_req         = 1'b0;
    cfg_assert_time = $realtime;
  endtask

  task automatic cfg_reset_release();
    cfg_rst_n        = 1'b1;
    cfg_release_time = $realtime;
  endtask

  // The core sees the pin at its next edge anyway, so the pulse starts at a
  // fixed point of a core cycle, apart from the edges and the drive point.
  task automatic core_reset_pulse(real delay);
    pulse_done = 1'b0;
    #(delay);
    @(posedge core_clk);
    #(0.3 * core_period);
    core_reset_assert();
    #(RESET_NS);
    core_reset_release();
    pulse_done = 1'b1;
  endtask

  task automatic cfg_reset_pulse(real delay);
    #(delay);
    cfg_reset_assert();
    #(RESET_NS);
    cfg_reset_release();
  endtask

  // ==========================================================================
  // Barriers
  // ==========================================================================

  task automatic barrier(int player, int id, int drain);
    if (player == CONTROL)
      drain_target = drain;
    arrived[player] = id;
    wait (released >= id);
  endtask

  always @(posedge core_clk) begin
    if (arrived[SAMPLE] > released && arrived[WEIGHT] > released &&
        arrived[CONFIG] > released && arrived[CONTROL] > released &&
        (drain_target < 0 || expect_ptr >= drain_target))
      released <= released + 1;
  end

  // ==========================================================================
  // Sample player
  // ==========================================================================

  function automatic bit sample_cut(int passed);
    return core_cut > passed;
  endfunction

  // A subcarrier counts as full rate when its beats follow in consecutive
  // cycles. The block never holds a beat after beat 0, so only a pause of the
  // source takes a subcarrier off full rate.
  task automatic beat_accepted(logic [23:0] argument, longint at);
    last_progress = at;
    if (argument[2]) begin
      // Beat 0 of a kept subcarrier waits for slot 12 of the one before,
      // which is issued 16 cycles after that one's beat 0 at the earliest.
      if (argument[5]) begin
        if (kept_cycle >= 0 && at - kept_cycle < ADMIT_CYCLES)
          fail($sformatf("beat 0 of subcarrier %0d accepted %0d cycles after the previous beat 0, at least %0d required",
                         subcarriers, at - kept_cycle, ADMIT_CYCLES));
        kept_cycle = at;
      end
      current_source = subcarriers;
      accept_cycle[subcarriers % SOURCE_DEPTH] = at;
      full_rate[subcarriers % SOURCE_DEPTH]    = 1'b1;
      if (argument[3]) begin
        window_start_count = subcarriers;
        window_start_time  = $realtime;
        window_start_cycle = at;
      end
      if (argument[4]) begin
        window_end_count = subcarriers;
        window_end_time  = $realtime;
        window_end_cycle = at;
      end
      subcarriers++;
    end else if (at != last_beat_cycle + 1) begin
      full_rate[current_source % SOURCE_DEPTH] = 1'b0;
    end
    last_beat_cycle = at;
  endtask

  initial begin : sample_player
    int          index;
    int          passed;
    int          gap;
    bit          taken;
    longint      taken_at;
    logic [95:0] record;
    logic [7:0]  op;
    logic [23:0] argument;
    logic [63:0] data;

    index  = 0;
    passed = 0;
    wait (started);
    wait (core_rst_n);
    core_step();
    forever begin
      record   = sample_mem[index];
      op       = record[95:88];
      argument = record[87:64];
      data     = record[63:0];
      if (op == OP_END)
        break;
      if (sample_cut(passed) && op != OP_BARRIER) begin
        index++;
        continue;
      end
      case (op)
        OP_BARRIER: begin
          smp_tvalid = 1'b0;
          barrier(SAMPLE, int'(argument), int'(data[31:0]));
          passed = int'(argument);
          core_step();
        end
        OP_SAMPLE_IDLE: begin
          smp_tvalid = 1'b0;
          for (int i = 0; i < int'(data[31:0]) && !sample_cut(passed); i++)
            core_step();
        end
        OP_SAMPLE_RELEASE: begin
          smp_tvalid = 1'b0;
          wait (core_rst_n);
          core_step();
        end
        OP_BEAT: begin
          gap = int'(argument[23:8]);
          if (sample_gaps && $urandom_range(3, 0) == 0)
            gap += int'($urandom_range(4, 1));
          smp_tvalid = gap == 0;
          for (int i = 0; i < gap && !sample_cut(passed); i++)
            core_step();
          taken = 1'b0;
          if (!sample_cut(passed)) begin
            smp_tdata     = data;
            smp_tlast     = argument[0];
            smp_tuser     = argument[1];
            smp_tvalid    = 1'b1;
            offered_cycle = cycle;
            forever begin
              @(negedge core_clk);
              if (sample_cut(passed))
                break;
              if (smp_tready) begin
                taken    = 1'b1;
                taken_at = cycle;
                break;
              end
              // only a beat 0 may wait
              if (!argument[2] && cycle == offered_cycle)
                fail($sformatf("a beat after beat 0 of subcarrier %0d waits for smp_tready", current_source));
              core_step();
            end
            offered_cycle = -1;
            // A reset that starts after the ready was seen leaves nothing to count
            if (taken) begin
              core_step();
              if (!sample_cut(passed))
                beat_accepted(argument, taken_at);
            end
          end
          if (!taken || sample_mem[index + 1][95:88] != OP_BEAT)
            smp_tvalid = 1'b0;
        end
        default:
          fail($sformatf("sample record %0d has code %02x", index, op));
      endcase
      index++;
    end
    smp_tvalid = 1'b0;
    finished[SAMPLE] = 1'b1;
  end

  // ==========================================================================
  // Weight player
  // ==========================================================================

  initial begin : weight_player
    int           index;
    int           passed;
    int           gap;
    bit           taken;
    logic [191:0] record;
    logic [7:0]   op;
    logic [23:0]  argument;
    logic [31:0]  value;
    logic [127:0] data;

    index  = 0;
    passed = 0;
    wait (started);
    wait (core_rst_n);
    core_step();
    forever begin
      record   = command_mem[index];
      op       = record[191:184];
      argument = record[183:160];
      value    = record[159:128];
      data     = record[127:0];
      if (op == OP_END)
        break;
      if (core_cut > passed && op != OP_BARRIER) begin
        index++;
        continue;
      end
      case (op)
        OP_BARRIER: begin
          wt_valid = 1'b0;
          barrier(WEIGHT, int'(argument), int'(value));
          passed = int'(argument);
          core_step();
        end
        OP_WEIGHT_IDLE: begin
          wt_valid = 1'b0;
          for (int i = 0; i < int'(value) && core_cut <= passed; i++)
            core_step();
        end
        OP_WEIGHT_RELEASE: begin
          wt_valid = 1'b0;
          wait (core_rst_n);
          core_step();
        end
        OP_WORD: begin
          gap = int'(value);
          if (weight_gaps && $urandom_range(3, 0) == 0)
            gap += int'($urandom_range(6, 1));
          if (gap > 0)
            wt_valid = 1'b0;
          for (int i = 0; i < gap && core_cut <= passed; i++)
            core_step();
          taken = 1'b0;
          if (core_cut <= passed) begin
            wt_addr   = argument[9:0];
            wt_commit = argument[10];
            wt_data   = data;
            wt_valid  = 1'b1;
            forever begin
              @(negedge core_clk);
              if (core_cut > passed)
                break;
              if (wt_ready) begin
                taken = 1'b1;
                last_progress = cycle;
                break;
              end
              core_step();
            end
            if (taken)
              core_step();
          end
          wt_valid = 1'b0;
        end
        default: ;
      endcase
      index++;
    end
    wt_valid = 1'b0;
    finished[WEIGHT] = 1'b1;
  end

  // ==========================================================================
  // Register player
  // ==========================================================================

  int config_passed = 0;

  function automatic bit cfg_cut_now();
    return cfg_cut > config_passed;
  endfunction

  // One four-phase access. A cfg reset that cuts it leaves rdata at zero.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    rdata     = 32'h0;
    ctl_req   = 1'b1;
    ctl_we    = write;
    ctl_addr  = address;
    ctl_wdata = wdata;
    waited    = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_cut_now() || ctl_ack || waited >= ACCESS_LIMIT)
        break;
      cfg_step();
      waited++;
    end
    if (cfg_cut_now())
      return;
    if (!ctl_ack) begin
      fail($sformatf("no ctl_ack for %s of address %02x", write ? "a write" : "a read", address));
      return;
    end
    rdata = ctl_rdata;
    cfg_step();
    ctl_req = 1'b0;
    waited  = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_cut_now() || !ctl_ack || waited >= ACCESS_LIMIT)
        break;
      cfg_step();
      waited++;
    end
    if (ctl_ack && !cfg_cut_now())
      fail($sformatf("ctl_ack stays high after an access of address %02x", address));
    cfg_step();
    last_progress = cycle;
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] got, logic [31:0] expected,
                            logic [31:0] mask, string what);
    if ((got & mask) != (expected & mask))
      fail($sformatf("%s of address %02x read %08x, expected %08x (mask %08x)",
                     what, address, got, expected, mask));
  endtask

  task automatic cfg_sweep(logic [191:0] record);
    logic [7:0]  address;
    logic [7:0]  canary;
    bit          read_sweep;
    logic [31:0] new_value;
    logic [31:0] old_value;
    logic [31:0] probe;
    logic [31:0] canary_value;
    logic [31:0] got;
    logic [31:0] captured;
    int          iterations;
    real         offset;
    bit          seen_ack;

    address      = record[167:160];
    read_sweep   = record[168];
    canary       = record[183:176];
    new_value    = record[159:128];
    old_value    = record[31:0];
    probe        = record[63:32];
    iterations   = int'(record[95:64]);
    canary_value = record[127:96];

    for (int i = 0; i < iterations; i++) begin
      if (!read_sweep || i == 0)
        access(1'b1, address, read_sweep ? new_value : old_value, got);
      cfg_stretch = 0.3;
      cfg_step();
      cfg_step();

      // access cut by the reset
      offset    = CFG_PERIOD * (i % 12) + 2.3;
      ctl_req   = 1'b1;
      ctl_we    = !read_sweep;
      ctl_addr  = address;
      ctl_wdata = new_value;
      fork
        cfg_reset_pulse(offset);
      join_none
      seen_ack = 1'b0;
      captured = 32'h0;
      forever begin
        @(negedge cfg_clk);
        if (!cfg_rst_n)
          break;
        if (ctl_req && ctl_ack && !seen_ack) begin
          seen_ack = 1'b1;
          captured = ctl_rdata;
          cfg_step();
          if (cfg_rst_n)
            ctl_req = 1'b0;
        end else begin
          cfg_step();
        end
      end
      if (read_sweep && seen_ack && captured != new_value)
        fail($sformatf("read cut by a cfg reset returned %08x, expected %08x", captured, new_value));
      wait (cfg_rst_n);
      if (ctl_ack)
        fail("ctl_ack is still high at the end of a cfg reset");

      // first cfg cycle after release
      cfg_step();
      access(1'b0, address, 32'h0, got);
      if (read_sweep)
        check_read(address, got, new_value, 32'hffffffff, "read after a cfg reset");
      else if (seen_ack && got != new_value)
        fail($sformatf("acknowledged write lost to a cfg reset: read %08x, expected %08x", got, new_value));
      else if (got != old_value && got != new_value)
        fail($sformatf("torn write under a cfg reset: read %08x, expected %08x or %08x",
                       got, old_value, new_value));
      if (!read_sweep) begin
        access(1'b1, address, probe, got);
        access(1'b0, address, 32'h0, got);
        check_read(address, got, probe, 32'hffffffff, "write after a cfg reset");
      end
    end
    access(1'b0, canary, 32'h0, got);
    check_read(canary, got, canary_value, 32'hffffffff, "untouched register after cfg resets");
  endtask

  task automatic core_sweep(logic [191:0] record);
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] got;
    logic [31:0] expected;
    int          iterations;
    int          waited;
    real         seen_at;

    address     = record[167:160];
    value       = record[159:128];
    reset_value = record[31:0];
    iterations  = int'(record[63:32]);

    for (int i = 0; i < iterations; i++) begin
      access(1'b1, address, value, got);
      cfg_stretch = 0.3;
      cfg_step();
      cfg_step();

      // read cut by a core reset
      ctl_req  = 1'b1;
      ctl_we   = 1'b0;
      ctl_addr = address;
      fork
        core_reset_pulse(real'(i) * core_period);
      join_none
      waited = 0;
      forever begin
        @(negedge cfg_clk);
        if (ctl_ack || waited >= ACCESS_LIMIT)
          break;
        cfg_step();
        waited++;
      end
      if (!ctl_ack) begin
        fail($sformatf("no ctl_ack for a read cut by a core reset %0d cycles after the request", i));
        return;
      end
      seen_at = $realtime;
      got     = ctl_rdata;
      cfg_step();
      ctl_req = 1'b0;
      forever begin
        @(negedge cfg_clk);
        if (!ctl_ack)
          break;
        cfg_step();
      end
      cfg_step();
      wait (pulse_done);
      expected = (seen_at < core_release_time) ? value : reset_value;
      check_read(address, got, expected, 32'hffffffff,
                 $sformatf("read cut by a core reset %0d cycles after the request", i));
    end
  endtask

  initial begin : config_player
    int           index;
    int           tries;
    logic [191:0] record;
    logic [7:0]   op;
    logic [23:0]  argument;
    logic [31:0]  value;
    logic [127:0] data;
    logic [31:0]  got;

    index         = 0;
    config_passed = 0;
    wait (started);
    wait (cfg_rst_n);
    cfg_step();
    forever begin
      record   = command_mem[index];
      op       = record[191:184];
      argument = record[183:160];
      value    = record[159:128];
      data     = record[127:0];
      if (op == OP_END)
        break;
      if (cfg_cut_now() && op != OP_BARRIER) begin
        index++;
        continue;
      end
      case (op)
        OP_BARRIER: begin
          barrier(CONFIG, int'(argument), int'(value));
          config_passed = int'(argument);
          cfg_step();
        end
        OP_WRITE:
          access(1'b1, argument[7:0], value, got);
        OP_READ: begin
          access(1'b0, argument[7:0], 32'h0, got);
          if (!cfg_cut_now())
            check_read(argument[7:0], got, value, data[31:0], $sformatf("read %0d", index));
        end
        OP_POLL: begin
          tries = 0;
          forever begin
            access(1'b0, argument[7:0], 32'h0, got);
            tries++;
            if (cfg_cut_now() || (got & data[31:0]) == (value & data[31:0]))
              break;
            if (tries >= int'(data[63:32])) begin
              check_read(argument[7:0], got, value, data[31:0],
                         $sformatf("poll %0d after %0d tries", index, tries));
              break;
            end
            repeat (4)
              cfg_step();
          end
        end
        OP_CFG_IDLE:
          for (int i = 0; i < int'(value) && !cfg_cut_now(); i++)
            cfg_step();
        OP_CFG_RELEASE: begin
          ctl_req = 1'b0;
          if (argument[0])
            wait (core_rst_n);
          else
            wait (cfg_rst_n);
          cfg_step();
        end
        OP_CFG_SWEEP:
          cfg_sweep(record);
        OP_CORE_SWEEP:
          core_sweep(record);
        default: ;
      endcase
      index++;
    end
    finished[CONFIG] = 1'b1;
  end

  // ==========================================================================
  // Control player
  // ==========================================================================

  initial begin : control_player
    int           index;
    int           kind;
    int           delay;
    logic [191:0] record;
    logic [7:0]   op;
    logic [23:0]  argument;
    logic [31:0]  value;
    logic [127:0] data;
    real          hold;

    index = 0;
    kind  = 0;
    wait (started);
    wait (core_rst_n);
    core_step();
    forever begin
      record   = command_mem[index];
      op       = record[191:184];
      argument = record[183:160];
      value    = record[159:128];
      data     = record[127:0];
      if (op == OP_END)
        break;
      case (op)
        OP_BARRIER: begin
          barrier(CONTROL, int'(argument), int'(value));
          core_step();
        end
        OP_MODE: begin
          ready_random = argument[0];
          sample_gaps  = argument[2];
          weight_gaps  = argument[3];
          measure      = argument[4];
          ready_on     = int'(value[15:0]);
          ready_off    = int'(value[31:16]);
        end
        OP_RESET_ASSERT: begin
          kind  = int'(argument);
          delay = int'(value) + int'($urandom_range(data[31:0] - value, 0));
          repeat (delay)
            core_step();
          #(reset_offset());
          if (kind & RESET_CORE) begin
            core_cut = int'(data[63:32]);
            core_reset_assert();
          end
          if (kind & RESET_CFG) begin
            cfg_cut = int'(data[63:32]);
            cfg_reset_assert();
          end
        end
        OP_RESET_RELEASE: begin
          hold = ((kind & RESET_CORE) ? core_assert_time : cfg_assert_time) +
                 real'(value) / 1000.0 - $realtime;
          if (hold > 0.0)
            #(hold);
          if (kind & RESET_CORE)
            core_reset_release();
          if (kind & RESET_CFG)
            cfg_reset_release();
          core_step();
        end
        default: ;
      endcase
      index++;
    end
    finished[CONTROL] = 1'b1;
  end

  // ==========================================================================
  // Beam stream backpressure
  // ==========================================================================

  initial begin : ready_driver
    int left;
    bit state;
    left  = 0;
    state = 1'b1;
    wait (started);
    forever begin
      if (!ready_random) begin
        bm_tready = 1'b1;
        wait (ready_random);
      end else begin
        core_step();
        if (left == 0) begin
          state = !state;
          left  = state ? int'($urandom_range(ready_on, 1)) : int'($urandom_range(ready_off, 1));
        end
        left--;
        bm_tready = state;
      end
    end
  end

  // ==========================================================================
  // Beam checker
  // ==========================================================================

  function automatic string beam_text(logic [63:0] data, logic [10:0] user, logic last);
    return $sformatf("beams %0d (%0d, %0d) and %0d (%0d, %0d), sos %0b, last %0b",
                     user[4:0], $signed(data[15:0]), $signed(data[31:16]),
                     user[9:5], $signed(data[47:32]), $signed(data[63:48]), user[10], last);
  endfunction

  function automatic bit beat_matches(int index);
    logic [127:0] record;
    record = expect_mem[index];
    return record[127:120] == EXP_BEAT && record[63:0] == bm_tdata &&
           record[118:108] == bm_tuser && record[119] == bm_tlast;
  endfunction

  task automatic beat_mismatch(int index);
    logic [127:0] record;
    record = expect_mem[index];
    if (record[127:120] != EXP_BEAT)
      fail($sformatf("beam beat %0d not expected (%s)", beats_checked,
                     beam_text(bm_tdata, bm_tuser, bm_tlast)));
    else
      fail($sformatf("beam beat %0d of subcarrier %0d: got %s, expected %s", beats_checked,
                     int'(record[107:88]), beam_text(bm_tdata, bm_tuser, bm_tlast),
                     beam_text(record[63:0], record[118:108], record[119])));
  endtask

  // At a core reset the beats of the cut segment that have not come out are dropped.
  task automatic cut_expected();
    logic [127:0] record;
    longint       age;
    if (alt_active)
      fail("core reset inside a pair of alternatives");
    alt_active = 1'b0;
    record     = expect_mem[expect_ptr];
    age        = cycle - accept_cycle[int'(record[107:88]) % SOURCE_DEPTH];
    if (!ready_random && record[127:120] == EXP_BEAT && int'(record[107:88]) < subcarriers && age > 200)
      fail($sformatf("subcarrier %0d accepted %0d cycles before a core reset has no beams",
                     int'(record[107:88]), age));
    while (expect_mem[expect_ptr][127:120] == EXP_BEAT)
      expect_ptr++;
    if (expect_mem[expect_ptr][127:120] == EXP_RESET)
      expect_ptr++;
    else
      fail("core reset that the case does not expect");
    subcarriers        = 0;
    kept_cycle         = -1;
    beat_in_subcarrier = 0;
    valid_seen         = 1'b0;
  endtask

  // Latency is judged for every full-rate subcarrier accepted at least
  // READY_SETTLE cycles after bm_tready was last 0, and up to its first beat.
  task automatic accept_beam(int index);
    logic [127:0] record;
    int           source;
    int           latency;
    record = expect_mem[index];
    if (beat_in_subcarrier == 0) begin
      source  = int'(record[107:88]);
      latency = int'(valid_since - accept_cycle[source % SOURCE_DEPTH]);
      if (full_rate[source % SOURCE_DEPTH] && ready_low_cycle + READY_SETTLE < accept_cycle[source % SOURCE_DEPTH]) begin
        if (latency > latency_max)
          latency_max = latency;
        latency_count++;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("subcarrier %0d has its first beam beat valid %0d cycles after beat 0, at most %0d allowed",
                         source, latency, LATENCY_LIMIT));
      end
    end
    beat_in_subcarrier = record[119] ? 0 : beat_in_subcarrier + 1;
    beats_checked++;
    last_progress = cycle;
  endtask

  initial begin : beam_checker
    logic [127:0] record;
    bit           late_ok;
    bit           early_ok;
    wait (started);
    forever begin
      @(negedge core_clk);
      if (!bm_tready)
        ready_low_cycle = cycle;
      if (bm_tvalid && !valid_seen) begin
        valid_seen  = 1'b1;
        valid_since = cycle;
      end
      if (bm_tvalid && bm_tready && core_rst_n && checking) begin
        valid_seen = 1'b0;
        record     = expect_mem[expect_ptr];
        if (!alt_active && record[127:120] == EXP_ALTERNATIVE) begin
          alt_active      = 1'b1;
          alt_late_alive  = 1'b1;
          alt_early_alive = 1'b1;
          alt_late_ptr    = expect_ptr + 1;
          alt_late_end    = alt_late_ptr + int'(record[63:32]);
          alt_early_ptr   = alt_late_end;
          alt_early_end   = alt_early_ptr + int'(record[31:0]);
        end
        if (alt_active) begin
          late_ok  = alt_late_alive && alt_late_ptr < alt_late_end && beat_matches(alt_late_ptr);
          early_ok = alt_early_alive && alt_early_ptr < alt_early_end && beat_matches(alt_early_ptr);
          if (!late_ok && !early_ok) begin
            beat_mismatch(alt_late_alive ? alt_late_ptr : alt_early_ptr);
            alt_active = 1'b0;
            expect_ptr = alt_early_end;
          end else begin
            accept_beam(late_ok ? alt_late_ptr : alt_early_ptr);
            alt_late_alive  = late_ok;
            alt_early_alive = early_ok;
            alt_late_ptr++;
            alt_early_ptr++;
            if ((late_ok && alt_late_ptr == alt_late_end) ||
                (early_ok && alt_early_ptr == alt_early_end)) begin
              $display("beat %0d: %s outcome of a timing-dependent pair", beats_checked,
                       late_ok ? "later" : "earlier");
              alt_active = 1'b0;
              expect_ptr = alt_early_end;
            end
          end
        end else if (beat_matches(expect_ptr)) begin
          accept_beam(expect_ptr);
          expect_ptr++;
        end else begin
          beat_mismatch(expect_ptr);
          if (record[127:120] == EXP_BEAT)
            expect_ptr++;
        end
      end
    end
  end

  // ==========================================================================
  // Protocol monitors
  // ==========================================================================

  int          core_edges_after;
  logic        held_valid;
  logic [63:0] held_data;
  logic [10:0] held_user;
  logic        held_last;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_edges_after <= 0;
    else if (core_edges_after < 1000)
      core_edges_after <= core_edges_after + 1;
  end

  // Port handshakes at every core_clk edge of a core reset, power-up
  // included. One error is given for each reset, with its counts.
  int  reset_smp_ready;
  int  reset_smp_taken;
  int  reset_wt_ready;
  int  reset_wt_taken;
  int  reset_bm_valid;
  int  reset_edges;
  int  reset_violations;
  bit  in_reset = 1'b0;
  real reset_start;

  always @(posedge core_clk) begin
    if (started && !core_rst_n) begin
      if (!in_reset) begin
        in_reset        = 1'b1;
        reset_start     = core_assert_time;
        reset_smp_ready = 0;
        reset_smp_taken = 0;
        reset_wt_ready  = 0;
        reset_wt_taken  = 0;
        reset_bm_valid  = 0;
      end
      reset_edges++;
      if (smp_tready) begin
        reset_smp_ready++;
        if (smp_valid_in)
          reset_smp_taken++;
      end
      if (wt_ready) begin
        reset_wt_ready++;
        if (wt_valid_in)
          reset_wt_taken++;
      end
      if (bm_tvalid)
        reset_bm_valid++;
    end else if (in_reset) begin
      in_reset = 1'b0;
      if (reset_smp_ready + reset_wt_ready + reset_bm_valid > 0) begin
        reset_violations++;
        fail($sformatf("core reset from %0.3f ns: smp_tready 1 at %0d edges (%0d beats taken), wt_ready 1 at %0d (%0d words taken), bm_tvalid 1 at %0d",
                       reset_start, reset_smp_ready, reset_smp_taken, reset_wt_ready, reset_wt_taken, reset_bm_valid));
      end
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      // still low until the release has passed the synchronizer
      if (core_rst_n && core_edges_after < 2) begin
        if (smp_tready)
          fail("smp_tready is high before a core reset release has passed the synchronizer");
        if (wt_ready)
          fail("wt_ready is high before a core reset release has passed the synchronizer");
        if (bm_tvalid)
          fail("bm_tvalid is high before a core reset release has passed the synchronizer");
      end

      // beam beat held until taken
      if (core_rst_n && held_valid) begin
        if (!bm_tvalid)
          fail("bm_tvalid fell before bm_tready");
        else if (bm_tdata != held_data || bm_tuser != held_user || bm_tlast != held_last)
          fail("beam beat changed before bm_tready");
      end
    end
    held_valid = bm_tvalid && !bm_tready && core_rst_n;
    held_data  = bm_tdata;
    held_user  = bm_tuser;
    held_last  = bm_tlast;
  end

  logic        previous_req;
  logic        previous_ack;
  logic        previous_we;
  logic [31:0] previous_rdata;

  function automatic bit core_reset_near();
    return !core_rst_n || $realtime < core_release_time + 4.0 * CFG_PERIOD;
  endfunction

  function automatic bit cfg_reset_near();
    return !cfg_rst_n || $realtime < cfg_release_time + 3.0 * CFG_PERIOD;
  endfunction

  always @(negedge cfg_clk) begin
    if (checking && !cfg_reset_near()) begin
      if (ctl_ack && !previous_ack && !previous_req)
        fail("ctl_ack rose without ctl_req");
      if (!ctl_ack && previous_ack && ctl_req && !core_reset_near())
        fail("ctl_ack fell while ctl_req was high");
      if (ctl_ack && previous_ack && !previous_we && ctl_rdata != previous_rdata && !core_reset_near())
        fail("ctl_rdata changed while ctl_ack was high");
      if (ctl_ack && !previous_ack && !core_rst_n && $realtime > core_assert_time + ACK_GRACE_NS)
        fail("ctl_ack rose during a core reset");
    end
    previous_req   = ctl_req;
    previous_ack   = ctl_ack;
    previous_we    = ctl_we;
    previous_rdata = ctl_rdata;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(negedge core_clk) begin
    if (started && cycle - last_progress > STALL_LIMIT) begin
      $display("ERROR: barriers reached %0d %0d %0d %0d, released %0d, beam record %0d, %0d beats checked",
               arrived[SAMPLE], arrived[WEIGHT], arrived[CONFIG], arrived[CONTROL], released,
               expect_ptr, beats_checked);
      if (offered_cycle >= 0)
        fail($sformatf("no progress for %0d cycles, a sample beat waits for smp_tready since cycle %0d",
                       STALL_LIMIT, offered_cycle));
      else
        fail($sformatf("no progress for %0d cycles", STALL_LIMIT));
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    string base;
    real   msps;

    errors             = 0;
    first_error        = "";
    started            = 1'b0;
    checking           = 1'b0;
    cycle              = 0;
    cfg_stretch        = 0.0;
    released           = 0;
    drain_target       = -1;
    core_cut           = 0;
    cfg_cut            = 0;
    ready_random       = 1'b0;
    ready_on           = 1;
    ready_off          = 0;
    sample_gaps        = 1'b0;
    weight_gaps        = 1'b0;
    measure            = 1'b0;
    core_assert_time   = 0.0;
    core_release_time  = 0.0;
    cfg_assert_time    = 0.0;
    cfg_release_time   = 0.0;
    pulse_done         = 1'b1;
    core_edges_after   = 0;
    last_progress      = 0;
    subcarriers        = 0;
    current_source     = 0;
    last_beat_cycle    = 0;
    kept_cycle         = -1;
    offered_cycle      = -1;
    window_start_count = 0;
    window_end_count   = 0;
    window_start_time  = 0.0;
    window_end_time    = 0.0;
    window_start_cycle = 0;
    window_end_cycle   = 0;
    expect_ptr         = 0;
    beats_checked      = 0;
    beat_in_subcarrier = 0;
    valid_since        = 0;
    valid_seen         = 1'b0;
    ready_low_cycle    = -longint'(READY_SETTLE) - 1;
    latency_max        = 0;
    latency_count      = 0;
    reset_offer        = 1'b1;
    in_reset           = 1'b0;
    reset_edges        = 0;
    reset_violations   = 0;
    alt_active         = 1'b0;
    alt_late_alive     = 1'b0;
    alt_early_alive    = 1'b0;
    held_valid         = 1'b0;
    previous_req       = 1'b0;
    previous_ack       = 1'b0;
    previous_we        = 1'b0;
    previous_rdata     = 32'h0;
    for (int i = 0; i < 4; i++) begin
      arrived[i]  = 0;
      finished[i] = 1'b0;
    end
    for (int i = 0; i < SOURCE_DEPTH; i++) begin
      accept_cycle[i] = 0;
      full_rate[i]    = 1'b0;
    end

    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    smp_tvalid = 1'b0;
    smp_tdata  = '0;
    smp_tlast  = 1'b0;
    smp_tuser  = 1'b0;
    bm_tready  = 1'b0;
    wt_valid   = 1'b0;
    wt_addr    = '0;
    wt_data    = '0;
    wt_commit  = 1'b0;
    ctl_req    = 1'b0;
    ctl_we     = 1'b0;
    ctl_addr   = '0;
    ctl_wdata  = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // case files
    base = {"tests/cases/", test_name};
    if (!file_exists({base, ".smp.hex"}) || !file_exists({base, ".cmd.hex"}) ||
        !file_exists({base, ".exp.hex"})) begin
      $display("BENCH FAIL: case files %s.*.hex not found", base);
      $finish;
    end
    // Words that the files leave unwritten read as no valid code, so a file
    // without its end record fails the expansion.
    for (int i = 0; i < SAMPLE_FILE_DEPTH; i++)
      sample_file[i] = '1;
    for (int i = 0; i < COMMAND_FILE_DEPTH; i++)
      command_file[i] = '1;
    for (int i = 0; i < EXPECT_FILE_DEPTH; i++)
      expect_file[i] = '1;
    for (int i = 0; i < SAMPLE_DEPTH; i++)
      sample_mem[i] = '0;
    for (int i = 0; i < COMMAND_DEPTH; i++)
      command_mem[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = '0;
    $readmemh({base, ".smp.hex"}, sample_file);
    $readmemh({base, ".cmd.hex"}, command_file);
    $readmemh({base, ".exp.hex"}, expect_file);
    if (!expand_samples() || !expand_commands() || !expand_expected()) begin
      $display("BENCH FAIL: case %s has no end record or does not fit the bench", test_name);
      $finish;
    end
    if (sample_mem[0][95:88] == OP_END && command_mem[0][191:184] == OP_END) begin
      $display("BENCH FAIL: case %s is empty", test_name);
      $finish;
    end

    // both resets at power-up
    started = 1'b1;
    #(2.0 * RESET_NS);
    core_rst_n        = 1'b1;
    cfg_rst_n         = 1'b1;
    reset_offer       = 1'b0;
    core_release_time = $realtime;
    cfg_release_time  = $realtime;
    repeat (4)
      core_step();
    checking = 1'b1;

    wait (finished[SAMPLE] && finished[WEIGHT] && finished[CONFIG] && finished[CONTROL]);
    while (alt_active || expect_mem[expect_ptr][127:120] != EXP_END)
      core_step();
    repeat (400)
      core_step();

    if (measure) begin
      msps = real'(window_end_count - window_start_count) * 1000.0 / (window_end_time - window_start_time);
      $display("FIGURE subcarrier_msps %0.3f", msps);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE cycles %0d", cycle);
      $display("window of %0d subcarriers in %0d cycles, latency over %0d subcarriers",
               window_end_count - window_start_count, window_end_cycle - window_start_cycle,
               latency_count);
      if (window_end_count <= window_start_count)
        fail("the throughput window holds no subcarriers");
      else if (window_end_cycle - window_start_cycle > 16 * (window_end_count - window_start_count))
        fail($sformatf("one subcarrier in %0.2f cycles at full rate, 16 required",
                       real'(window_end_cycle - window_start_cycle) / real'(window_end_count - window_start_count)));
      if (latency_count == 0 || latency_max > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles over %0d subcarriers, at most %0d allowed",
                       latency_max, latency_count, LATENCY_LIMIT));
    end
    $display("%s: %0d beam beats checked in %0d cycles", test_name, beats_checked, cycle);
    $display("latency at most %0d cycles over %0d subcarriers, %0d core_clk edges in core reset, %0d resets with a handshake",
             latency_max, latency_count, reset_edges, reset_violations);
    if (errors > 0)
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
