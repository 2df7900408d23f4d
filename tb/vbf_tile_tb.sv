// ============================================================================
// vbf_tile_tb.sv  Self-checking testbench of the tile alone
// ============================================================================

`timescale 1ns/1ps

module vbf_tile_tb;

  localparam int          RING          = 16;
  localparam int          HISTORY       = 8;
  localparam int          MAX_REPORTS   = 10;
  localparam int          ERROR_LIMIT   = 100;
  localparam int          RANDOM_COUNT  = 1000;
  localparam int          HOT_COUNT     = 2100;
  localparam int          CYCLE_LIMIT   = 150000;
  localparam int          RESET_EARLY   = 200;
  localparam int          RESET_SPREAD  = 500;

  // A held value leaves the tile one cycle after it is read, so an update at
  // T + 6 is seen by a value that leaves at T + 7 or later.
  localparam int          ESUM_LAG      = 1;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_CORNER = 1;
  localparam int KIND_SMALL  = 2;
  localparam int KIND_HOT    = 3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en    = 1'b0;
  logic [3:0]   scan_in    = '0;
  logic [3:0]   scan_out;
  logic         bc_valid   = 1'b0;
  logic [3:0]   bc_slot    = '0;
  logic         bc_in_band = 1'b0;
  logic         bc_close   = 1'b0;
  logic [191:0] bc_data    = '0;
  logic [127:0] wgt_data   = '0;
  logic [15:0]  shift      = '0;
  logic         beam_valid;
  logic [1:0]   beam_index;
  logic [31:0]  beam_data;
  logic         esum_req   = 1'b0;
  logic         esum_valid;
  logic [31:0]  esum_data;

  vbf_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bc_valid   (bc_valid),
    .bc_slot    (bc_slot),
    .bc_in_band (bc_in_band),
    .bc_close   (bc_close),
    .bc_data    (bc_data),
    .wgt_data   (wgt_data),
    .shift      (shift),
    .beam_valid (beam_valid),
    .beam_index (beam_index),
    .beam_data  (beam_data),
    .esum_req   (esum_req),
    .esum_valid (esum_valid),
    .esum_data  (esum_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  real period_ns;
  int  seed;
  int  min_reset;
  int  reset_gap;
  int  cycle_number;
  int  check_from;
  int  errors;

  // next cycle's inputs
  logic         next_rst_n;
  logic [3:0]   next_scan_in;
  logic         next_valid;
  logic [3:0]   next_slot;
  logic         next_in_band;
  logic         next_close;
  logic [191:0] next_data;
  logic [127:0] next_weight;
  logic [15:0]  next_shift;

  // reset and request plan
  bit resets_enabled;
  bit reset_taken;
  int reset_at;
  int request_at;
  int forced_request_at;
  int last_request;

  // subcarrier under way
  logic [191:0] group_data  [4];
  logic [127:0] slot_weight [16];
  logic         carrier_in_band;
  logic         carrier_close;
  logic [15:0]  carrier_shift;

  // stimulus reach
  int beams_checked;
  int esums_checked;
  int held_high;
  int sums_over;
  int positive_saturated;
  int negative_saturated;
  int closes;
  int resets_applied;
  int resets_mid_carrier;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic        expect_beam       [RING];
  logic [1:0]  expect_beam_index [RING];
  logic [31:0] expect_beam_data  [RING];
  logic        expect_esum       [RING];
  logic [1:0]  expect_esum_beam  [RING];

  longint      accumulate_real [4];
  longint      accumulate_imag [4];
  logic [63:0] energy_sum      [4];
  logic        model_in_band;
  logic        model_close;
  logic [15:0] model_shift;

  int          held_since [4][HISTORY];
  logic [31:0] held_value [4][HISTORY];
  int          held_count [4];

  function automatic logic [15:0] round_part(input longint value, input int amount);
    longint rounded;

    rounded = value;
    if (amount > 0)
      rounded = (value + (longint'(1) <<< (amount - 1))) >>> amount;

    if (rounded > 32767) begin
      rounded = 32767;
      positive_saturated++;
    end
    if (rounded < -32768) begin
      rounded = -32768;
      negative_saturated++;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [31:0] held_at(input int beam, input int cycle);
    for (int k = held_count[beam] - 1; k >= 0; k--)
      if (held_since[beam][k] <= cycle)
        return held_value[beam][k];
    return '0;
  endfunction

  // Entries from the same cycle on are dropped first, which is how a reset
  // cancels an update still in the pipeline.
  function automatic void held_push(input int beam, input int since, input logic [31:0] value);
    while (held_count[beam] > 0 && held_since[beam][held_count[beam] - 1] >= since)
      held_count[beam]--;

    if (held_count[beam] == HISTORY) begin
      for (int k = 1; k < HISTORY; k++) begin
        held_since[beam][k - 1] = held_since[beam][k];
        held_value[beam][k - 1] = held_value[beam][k];
      end
      held_count[beam]--;
    end

    held_since[beam][held_count[beam]] = since;
    held_value[beam][held_count[beam]] = value;
    held_count[beam]++;
  endfunction

  function automatic void model_reset(input int cycle);
    for (int k = 2; k < RING; k++) begin
      expect_beam[(cycle + k) % RING] = 1'b0;
      expect_esum[(cycle + k) % RING] = 1'b0;
    end

    for (int beam = 0; beam < 4; beam++) begin
      accumulate_real[beam] = 0;
      accumulate_imag[beam] = 0;
      energy_sum[beam]      = '0;
      held_push(beam, cycle + 2, '0);
    end
  endfunction

  function automatic void model_slot(input int cycle);
    int          group;
    int          beam;
    int          sample_real;
    int          sample_imag;
    int          weight_real;
    int          weight_imag;
    logic [15:0] part_real;
    logic [15:0] part_imag;
    longint      energy;
    logic [63:0] scaled;

    group = int'(bc_slot[3:2]);
    beam  = int'(bc_slot[1:0]);

    if (bc_slot == 4'd0) begin
      model_in_band = bc_in_band;
      model_close   = bc_close;
      model_shift   = shift;
    end

    if (group == 0) begin
      accumulate_real[beam] = 0;
      accumulate_imag[beam] = 0;
    end

    for (int i = 0; i < 8; i++) begin
      sample_real = int'($signed(group_data[group][24 * i +: 12]));
      sample_imag = int'($signed(group_data[group][24 * i + 12 +: 12]));
      weight_real = int'($signed(wgt_data[16 * i +: 8]));
      weight_imag = int'($signed(wgt_data[16 * i + 8 +: 8]));
      accumulate_real[beam] += longint'(sample_real * weight_real - sample_imag * weight_imag);
      accumulate_imag[beam] += longint'(sample_real * weight_imag + sample_imag * weight_real);
    end

    if (group != 3)
      return;

    // Beam out
    part_real = round_part(accumulate_real[beam], int'(model_shift[4 * beam +: 4]));
    part_imag = round_part(accumulate_imag[beam], int'(model_shift[4 * beam +: 4]));
    expect_beam[(cycle + 4) % RING]       = 1'b1;
    expect_beam_index[(cycle + 4) % RING] = 2'(beam);
    expect_beam_data[(cycle + 4) % RING]  = {part_imag, part_real};

    // Energy sums
    energy = longint'($signed(part_real)) * longint'($signed(part_real))
           + longint'($signed(part_imag)) * longint'($signed(part_imag));

    // A legal sum stays below 2^43, so S >> 3 fits the held value exactly
    if (model_close) begin
      scaled = energy_sum[beam] >> 11;
      if (scaled[63:32] != '0)
        sums_over++;
      held_push(beam, cycle + 6, scaled[31:0]);
      if (scaled[31])
        held_high++;
      if (beam == 0)
        closes++;
      energy_sum[beam] = model_in_band ? 64'(energy) : '0;
    end else if (model_in_band) begin
      energy_sum[beam] += 64'(energy);
    end
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("cycle %0d: %s", cycle_number, text);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d mismatches, stopped", errors);
      $finish;
    end
  endtask

  task automatic check_outputs();
    int          index;
    logic [31:0] value;

    index = cycle_number % RING;

    if (cycle_number >= check_from) begin
      if (beam_valid !== expect_beam[index]) begin
        report($sformatf("beam_valid %b, expected %b", beam_valid, expect_beam[index]));
      end else if (expect_beam[index]) begin
        beams_checked++;
        if (beam_index !== expect_beam_index[index] || beam_data !== expect_beam_data[index])
          report($sformatf("beam %0d data %h, expected beam %0d data %h",
                           beam_index, beam_data, expect_beam_index[index], expect_beam_data[index]));
      end

      if (esum_valid !== expect_esum[index]) begin
        report($sformatf("esum_valid %b, expected %b", esum_valid, expect_esum[index]));
      end else if (expect_esum[index]) begin
        esums_checked++;
        value = held_at(int'(expect_esum_beam[index]), cycle_number - ESUM_LAG);
        if (esum_data !== value)
          report($sformatf("esum_data of beam %0d %h, expected %h",
                           expect_esum_beam[index], esum_data, value));
      end
    end

    expect_beam[index] = 1'b0;
    expect_esum[index] = 1'b0;
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================

  function automatic logic [191:0] random_192();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // Every input that the tile ignores in a cycle carries noise.
  function automatic void stage_noise();
    next_scan_in = 4'($urandom);
    next_valid   = 1'b0;
    next_slot    = 4'($urandom);
    next_in_band = 1'($urandom);
    next_close   = 1'($urandom);
    next_data    = random_192();
    next_weight  = random_128();
    next_shift   = 16'($urandom);
  endfunction

  function automatic void stage_slot(input int slot);
    stage_noise();
    next_valid  = 1'b1;
    next_slot   = 4'(slot);
    next_data   = (slot % 4 == 0) ? group_data[slot / 4] : random_192();
    next_weight = slot_weight[slot];
    if (slot == 0) begin
      next_in_band = carrier_in_band;
      next_close   = carrier_close;
      next_shift   = carrier_shift;
    end
  endfunction

  task automatic advance();
    bit request;

    @(posedge core_clk);
    cycle_number++;
    if (cycle_number > CYCLE_LIMIT) begin
      $display("BENCH FAIL: cycle limit %0d reached", CYCLE_LIMIT);
      $finish;
    end

    // Requests stay at least four cycles apart, also across a reset.
    request = next_rst_n
           && cycle_number >= last_request + 4
           && (cycle_number >= request_at || cycle_number == forced_request_at);
    if (request) begin
      last_request = cycle_number;
      request_at   = cycle_number + 4 + int'($urandom_range(10, 0));
    end

    #(0.2 * period_ns);
    core_rst_n = next_rst_n;
    scan_in    = next_scan_in;
    bc_valid   = next_valid;
    bc_slot    = next_slot;
    bc_in_band = next_in_band;
    bc_close   = next_close;
    bc_data    = next_data;
    wgt_data   = next_weight;
    shift      = next_shift;
    esum_req   = request;

    if (!core_rst_n) begin
      model_reset(cycle_number);
    end else begin
      if (bc_valid)
        model_slot(cycle_number);
      if (esum_req) begin
        for (int beam = 0; beam < 4; beam++) begin
          expect_esum[(cycle_number + 2 + beam) % RING]      = 1'b1;
          expect_esum_beam[(cycle_number + 2 + beam) % RING] = 2'(beam);
        end
      end
    end

    #(0.6 * period_ns);
    check_outputs();
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  function automatic void plan_reset();
    reset_at          = cycle_number + RESET_EARLY + int'($urandom_range(RESET_SPREAD, 0));
    forced_request_at = reset_at - 1 - int'($urandom_range(5, 0));
  endfunction

  task automatic pulse_reset(input int length);
    for (int k = 0; k < length; k++) begin
      stage_noise();
      next_rst_n = 1'b0;
      advance();
    end
    next_rst_n = 1'b1;
    resets_applied++;

    request_at = cycle_number + 1 + int'($urandom_range(3, 0));
    plan_reset();

    for (int k = 0; k < reset_gap; k++) begin
      stage_noise();
      advance();
    end
  endtask

  // A reset planned for the coming cycle takes it instead of the stimulus.
  task automatic reset_if_due(input bit mid_carrier);
    int length;

    if (!resets_enabled || cycle_number + 1 < reset_at)
      return;

    case ($urandom_range(4, 0))
      0:       length = 40;
      1:       length = min_reset;
      default: length = int'($urandom_range(6, min_reset));
    endcase
    if (mid_carrier)
      resets_mid_carrier++;
    pulse_reset(length);
    reset_taken = 1'b1;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [23:0] antenna(input int real_part, input int imag_part);
    return {12'(imag_part), 12'(real_part)};
  endfunction

  function automatic logic [15:0] weight(input int real_part, input int imag_part);
    return {8'(imag_part), 8'(real_part)};
  endfunction

  function automatic logic [15:0] corner_weight();
    case ($urandom_range(4, 0))
      0:       return weight(-128, -128);
      1:       return weight(-128, 0);
      2:       return weight(127, 0);
      3:       return weight(127, 127);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic void make_carrier(input int kind);
    logic [15:0] hot_weight;

    hot_weight = chance(50) ? weight(-128, 0) : weight(127, 0);

    for (int group = 0; group < 4; group++) begin
      for (int i = 0; i < 8; i++) begin
        case (kind)
          KIND_RANDOM: group_data[group][24 * i +: 24] = chance(10) ? antenna(-2048, -2048) : 24'($urandom);
          KIND_SMALL:  group_data[group][24 * i +: 24] = antenna(int'($urandom_range(31, 0)) - 16, int'($urandom_range(31, 0)) - 16);
          default:     group_data[group][24 * i +: 24] = antenna(-2048, -2048);
        endcase
      end
    end

    for (int slot = 0; slot < 16; slot++) begin
      for (int i = 0; i < 8; i++) begin
        case (kind)
          KIND_RANDOM: slot_weight[slot][16 * i +: 16] = chance(10) ? weight(-128, -128) : 16'($urandom);
          KIND_CORNER: slot_weight[slot][16 * i +: 16] = corner_weight();
          KIND_HOT:    slot_weight[slot][16 * i +: 16] = hot_weight;
          default:     slot_weight[slot][16 * i +: 16] = 16'($urandom);
        endcase
      end
    end

    // Shifts up to 7 keep every hot beam saturated on both parts.
    for (int beam = 0; beam < 4; beam++)
      carrier_shift[4 * beam +: 4] = 4'($urandom_range(kind == KIND_HOT ? 7 : 10, 0));
  endfunction

  task automatic idle_cycles(input int count);
    reset_taken = 1'b0;
    for (int k = 0; k < count; k++) begin
      reset_if_due(1'b0);
      if (reset_taken)
        return;
      stage_noise();
      advance();
    end
  endtask

  task automatic send_carrier(input int kind, input int gap_percent);
    make_carrier(kind);
    reset_taken = 1'b0;

    for (int slot = 0; slot < 16; slot++) begin
      while (chance(gap_percent)) begin
        reset_if_due(slot > 0);
        if (reset_taken)
          return;
        stage_noise();
        advance();
      end

      reset_if_due(slot > 0);
      if (reset_taken)
        return;
      stage_slot(slot);
      advance();
    end
  endtask

  task automatic random_phase(input int count);
    int kind;
    bit after_reset;

    after_reset = 1'b0;
    for (int n = 0; n < count; n++) begin
      if (!after_reset || chance(50)) begin
        idle_cycles(chance(30) ? int'($urandom_range(5, 1)) : 0);
        after_reset = after_reset || reset_taken;
      end

      case ($urandom_range(9, 0))
        0, 1, 2, 3, 4: kind = KIND_RANDOM;
        5, 6:          kind = KIND_CORNER;
        7, 8:          kind = KIND_SMALL;
        default:       kind = KIND_HOT;
      endcase
      carrier_in_band = chance(70);
      carrier_close   = chance(after_reset ? 50 : 30);
      send_carrier(kind, 15);
      after_reset = reset_taken;
    end
  endtask

  // One subband long enough to take every sum past 2^42, which sets the
  // top bit of the held values.
  task automatic hot_phase();
    resets_enabled = 1'b0;

    carrier_in_band = 1'b1;
    carrier_close   = 1'b1;
    send_carrier(KIND_HOT, 5);

    carrier_close = 1'b0;
    for (int n = 0; n < HOT_COUNT; n++)
      send_carrier(KIND_HOT, 5);

    carrier_in_band = 1'($urandom);
    carrier_close   = 1'b1;
    send_carrier(KIND_RANDOM, 15);

    resets_enabled = 1'b1;
    plan_reset();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    // Resets last at least min_reset cycles, and reset_gap idle cycles
    // follow each one before the next slot.
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("min_reset=%d", min_reset))
      min_reset = 1;
    if (!$value$plusargs("reset_gap=%d", reset_gap))
      reset_gap = 0;
    void'($urandom(seed));

    fork
      forever #(period_ns / 2.0) core_clk = !core_clk;
    join_none

    fork
      begin
        #(real'(CYCLE_LIMIT) * period_ns * 1.5);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Start
    for (int k = 0; k < RING; k++) begin
      expect_beam[k] = 1'b0;
      expect_esum[k] = 1'b0;
    end
    last_request      = -100;
    request_at        = 0;
    forced_request_at = -1;
    check_from        = 3;
    resets_enabled    = 1'b1;
    pulse_reset(8);

    // Traffic
    random_phase(RANDOM_COUNT);
    hot_phase();
    random_phase(RANDOM_COUNT);

    // Drain
    resets_enabled = 1'b0;
    idle_cycles(12);
    request_at = 0;
    idle_cycles(12);

    if (sums_over != 0)
      report($sformatf("%0d subband sums of the stimulus reach 2^43", sums_over));
    if (beams_checked == 0 || esums_checked == 0 || held_high == 0
        || positive_saturated == 0 || negative_saturated == 0
        || closes == 0 || resets_mid_carrier == 0)
      report($sformatf("stimulus missed a case: beams %0d esums %0d held_high %0d saturated %0d/%0d closes %0d mid-carrier resets %0d",
                       beams_checked, esums_checked, held_high, positive_saturated,
                       negative_saturated, closes, resets_mid_carrier));

    $display("cycles %0d, beams %0d, held values %0d (%0d above 2^31), resets %0d (%0d mid-carrier), closes %0d",
             cycle_number, beams_checked, esums_checked, held_high, resets_applied, resets_mid_carrier,
             closes);
    if (errors != 0)
      $display("BENCH FAIL: %0d mismatches", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
