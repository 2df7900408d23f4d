// ============================================================================
// vbf_tile.sv  Four-beam multiply-accumulate tile
// ============================================================================

module vbf_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         bc_valid,
  input  logic [3:0]   bc_slot,
  input  logic         bc_in_band,
  input  logic         bc_close,
  input  logic [191:0] bc_data,
  input  logic [127:0] wgt_data,
  input  logic [15:0]  shift,
  output logic         beam_valid,
  output logic [1:0]   beam_index,
  output logic [31:0]  beam_data,
  input  logic         esum_req,
  output logic         esum_valid,
  output logic [31:0]  esum_data
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic            in_rst_n;
  logic            in_valid;
  logic [3:0]      in_slot;
  logic [3:0][1:0] in_shift_slot;
  logic            in_in_band;
  logic            in_close;
  logic [15:0]     in_shift;
  logic [3:0]      in_esum_req;
  logic [191:0]    in_sample_real;
  logic [191:0]    in_sample_imag;
  logic [127:0]    in_weight;
  logic            reset;

  always_ff @(posedge core_clk) begin
    in_rst_n   <= core_rst_n;
    in_valid   <= bc_valid;
    in_slot    <= bc_slot;
    in_in_band <= bc_in_band;
    in_close   <= bc_close;
    in_shift   <= shift;
  end

  assign reset = !in_rst_n;

  // Beam field copies for the shift select, one for each shift bit
  for (genvar copy = 0; copy < 4; copy++) begin : gen_shift_slot
    (* keep *)
    always_ff @(posedge core_clk) begin
      in_shift_slot[copy] <= bc_slot[1:0];
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : gen_esum_req
    (* keep *)
    always_ff @(posedge core_clk) begin
      in_esum_req[copy] <= esum_req;
    end
  end

  // Sample registers
  // They open after a group's last slot and close once the next group's
  // first slot is in, so a group is held across gaps in bc_valid.
  logic slot_first_beam;
  logic slot_last_beam;
  logic sample_open;
  logic sample_load;
  logic sample_clock;

  assign slot_first_beam = in_valid & (in_slot[1:0] == 2'd0);
  assign slot_last_beam  = in_valid & (in_slot[1:0] == 2'd3);
  assign sample_load     = slot_last_beam | (sample_open & !slot_first_beam);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      sample_open <= 1'b1;
    end else begin
      sample_open <= sample_load;
    end
  end

  vbf_clock_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (sample_load),
    .scan_en   (scan_en),
    .gated_clk (sample_clock)
  );

  // One copy for each product pair, so no sample bit has more than 16 loads
  (* keep *)
  always_ff @(posedge sample_clock) begin
    in_sample_real <= bc_data;
  end

  (* keep *)
  always_ff @(posedge sample_clock) begin
    in_sample_imag <= bc_data;
  end

  // Weight register
  // bc_valid drives the gate enable straight from the pin, so the weights
  // stay a plain input register.
  logic weight_clock;

  vbf_clock_gate u_weight_gate (
    .clk       (core_clk),
    .enable    (bc_valid),
    .scan_en   (scan_en),
    .gated_clk (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    in_weight <= wgt_data;
  end

  // ==========================================================================
  // Subcarrier controls
  // ==========================================================================

  logic        slot_zero;
  logic [15:0] sub_shift;
  logic        sub_in_band;
  logic        sub_close;
  logic [15:0] current_shift;
  logic        current_in_band;
  logic        current_close;
  logic [1:0]  slot_beam;
  logic [1:0]  slot_group;
  logic [3:0]  beam_shift;
  logic [25:0] rounding;
  logic [25:0] start;

  assign slot_zero = in_valid & (in_slot == 4'd0);

  always_ff @(posedge core_clk) begin
    if (slot_zero) begin
      sub_shift   <= in_shift;
      sub_in_band <= in_in_band;
      sub_close   <= in_close;
    end
  end

  assign current_shift   = slot_zero ? in_shift : sub_shift;
  assign current_in_band = slot_zero ? in_in_band : sub_in_band;
  assign current_close   = slot_zero ? in_close : sub_close;

  assign slot_beam  = in_slot[1:0];
  assign slot_group = in_slot[3:2];

  // Shift of the slot's beam
  for (genvar index = 0; index < 4; index++) begin : gen_beam_shift
    assign beam_shift[index] = current_shift[4*in_shift_slot[index] + index];
  end

  // Accumulator start value
  // The 32 lane offsets of 2^20 in a beam add to 2^25, and bit 25 set here
  // wraps them to zero in 26 bits. The rounding half is added here too.
  assign rounding = (beam_shift == 4'd0) ? 26'd0 : 26'd1 << (beam_shift - 4'd1);
  assign start    = (slot_group == 2'd0) ? (rounding | 26'h200_0000) : 26'd0;

  // ==========================================================================
  // MUL stage
  // ==========================================================================

  logic [7:0][20:0] lane_real_sum;
  logic [7:0][20:0] lane_real_carry;
  logic [7:0][20:0] lane_imag_sum;
  logic [7:0][20:0] lane_imag_carry;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    vbf_tile_lane u_lane (
      .sample_real (in_sample_real[24*lane +: 24]),
      .sample_imag (in_sample_imag[24*lane +: 24]),
      .weight      (in_weight[16*lane +: 16]),
      .real_sum    (lane_real_sum[lane]),
      .real_carry  (lane_real_carry[lane]),
      .imag_sum    (lane_imag_sum[lane]),
      .imag_carry  (lane_imag_carry[lane])
    );
  end

  // MUL registers
  logic             mul_clock;
  logic [7:0][20:0] mul_real_sum;
  logic [7:0][20:0] mul_real_carry;
  logic [7:0][20:0] mul_imag_sum;
  logic [7:0][20:0] mul_imag_carry;
  logic [25:0]      mul_start;
  logic [1:0]       mul_beam;
  logic [3:0]       mul_shift;
  logic             mul_in_band;
  logic             mul_close;
  logic             mul_done;
  logic [3:0]       mul_write;
  logic [1:0][1:0]  mul_real_beam;
  logic [1:0][1:0]  mul_imag_beam;
  logic [1:0]       mul_real_continue;
  logic [1:0]       mul_imag_continue;

  vbf_clock_gate u_mul_gate (
    .clk       (core_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (mul_clock)
  );

  always_ff @(posedge mul_clock) begin
    mul_real_sum    <= lane_real_sum;
    mul_real_carry  <= lane_real_carry;
    mul_imag_sum    <= lane_imag_sum;
    mul_imag_carry  <= lane_imag_carry;
    mul_start       <= start;
    mul_beam        <= slot_beam;
    mul_shift       <= beam_shift;
    mul_in_band     <= current_in_band;
    mul_close       <= current_close;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      mul_done  <= 1'b0;
      mul_write <= '0;
    end else begin
      mul_done  <= in_valid & (slot_group == 2'd3);
      for (int beam = 0; beam < 4; beam++) begin
        mul_write[beam] <= in_valid & (slot_beam == 2'(beam)) & (slot_group != 2'd3);
      end
    end
  end

  // Beam field copies for the old-value selects, one for each row of each part
  for (genvar copy = 0; copy < 2; copy++) begin : gen_select
    (* keep *)
    always_ff @(posedge mul_clock) begin
      mul_real_beam[copy]     <= slot_beam;
      mul_real_continue[copy] <= slot_group != 2'd0;
    end

    (* keep *)
    always_ff @(posedge mul_clock) begin
      mul_imag_beam[copy]     <= slot_beam;
      mul_imag_continue[copy] <= slot_group != 2'd0;
    end
  end

  // ==========================================================================
  // ACC stage
  // ==========================================================================

  logic [25:0]      tree_real_sum;
  logic [25:0]      tree_real_carry;
  logic [25:0]      tree_imag_sum;
  logic [25:0]      tree_imag_carry;
  logic [3:0][25:0] acc_real_sum;
  logic [3:0][25:0] acc_real_carry;
  logic [3:0][25:0] acc_imag_sum;
  logic [3:0][25:0] acc_imag_carry;

  vbf_tile_lane_tree u_real_tree (
    .lane_sum        (mul_real_sum),
    .lane_carry      (mul_real_carry),
    .beam_sum        (acc_real_sum),
    .beam_carry      (acc_real_carry),
    .select_beam     (mul_real_beam),
    .select_continue (mul_real_continue),
    .start           (mul_start),
    .sum             (tree_real_sum),
    .carry           (tree_real_carry)
  );

  vbf_tile_lane_tree u_imag_tree (
    .lane_sum        (mul_imag_sum),
    .lane_carry      (mul_imag_carry),
    .beam_sum        (acc_imag_sum),
    .beam_carry      (acc_imag_carry),
    .select_beam     (mul_imag_beam),
    .select_continue (mul_imag_continue),
    .start           (mul_start),
    .sum             (tree_imag_sum),
    .carry           (tree_imag_carry)
  );

  // Beam accumulators, written by groups 0 to 2
  for (genvar beam = 0; beam < 4; beam++) begin : gen_accumulator
    logic        acc_clock;
    logic [25:0] real_sum;
    logic [25:0] real_carry;
    logic [25:0] imag_sum;
    logic [25:0] imag_carry;

    vbf_clock_gate u_acc_gate (
      .clk       (core_clk),
      .enable    (mul_write[beam]),
      .scan_en   (scan_en),
      .gated_clk (acc_clock)
    );

    always_ff @(posedge acc_clock) begin
      real_sum   <= tree_real_sum;
      real_carry <= tree_real_carry;
      imag_sum   <= tree_imag_sum;
      imag_carry <= tree_imag_carry;
    end

    assign acc_real_sum[beam]   = real_sum;
    assign acc_real_carry[beam] = real_carry;
    assign acc_imag_sum[beam]   = imag_sum;
    assign acc_imag_carry[beam] = imag_carry;
  end

  // Rounding adder head
  // The half adders and first prefix level of the rounding adder run here,
  // ahead of the done registers, to move one adder level out of RND. The
  // done registers hold generate and propagate rows in place of sum and carry.
  logic [25:0] real_generate;
  logic [25:0] real_propagate;
  logic [25:0] imag_generate;
  logic [25:0] imag_propagate;

  vbf_tile_prefix_head #(
    .WIDTH (26)
  ) u_real_head (
    .in_a           (tree_real_sum),
    .in_b           (tree_real_carry),
    .generate_bits  (real_generate),
    .propagate_bits (real_propagate)
  );

  vbf_tile_prefix_head #(
    .WIDTH (26)
  ) u_imag_head (
    .in_a           (tree_imag_sum),
    .in_b           (tree_imag_carry),
    .generate_bits  (imag_generate),
    .propagate_bits (imag_propagate)
  );

  // Completed beam, written by group 3 in place of the accumulator
  logic            done_clock;
  logic            done_valid;
  logic [25:0]     done_real_generate;
  logic [25:0]     done_real_propagate;
  logic [25:0]     done_imag_generate;
  logic [25:0]     done_imag_propagate;
  logic [1:0]      done_beam;
  logic            done_in_band;
  logic            done_close;
  logic [6:0][3:0] done_real_shift;
  logic [6:0][3:0] done_imag_shift;

  vbf_clock_gate u_done_gate (
    .clk       (core_clk),
    .enable    (mul_done),
    .scan_en   (scan_en),
    .gated_clk (done_clock)
  );

  always_ff @(posedge done_clock) begin
    done_real_generate  <= real_generate;
    done_real_propagate <= real_propagate;
    done_imag_generate  <= imag_generate;
    done_imag_propagate <= imag_propagate;
    done_beam           <= mul_beam;
    done_in_band        <= mul_in_band;
    done_close          <= mul_close;
  end

  for (genvar copy = 0; copy < 7; copy++) begin : gen_done_shift
    (* keep *)
    always_ff @(posedge done_clock) begin
      done_real_shift[copy] <= mul_shift;
      done_imag_shift[copy] <= mul_shift;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= mul_done;
    end
  end

  // ==========================================================================
  // RND stage
  // ==========================================================================

  logic [15:0] round_i;
  logic [15:0] round_q;
  logic        beam_clock;
  logic [4:0]  beam_sign_i;
  logic [4:0]  beam_sign_q;
  logic        beam_in_band;
  logic        beam_close;

  vbf_tile_round u_round_i (
    .generate_row  (done_real_generate),
    .propagate_row (done_real_propagate),
    .shift         (done_real_shift),
    .part          (round_i)
  );

  vbf_tile_round u_round_q (
    .generate_row  (done_imag_generate),
    .propagate_row (done_imag_propagate),
    .shift         (done_imag_shift),
    .part          (round_q)
  );

  vbf_clock_gate u_beam_gate (
    .clk       (core_clk),
    .enable    (done_valid),
    .scan_en   (scan_en),
    .gated_clk (beam_clock)
  );

  always_ff @(posedge beam_clock) begin
    beam_data    <= {round_q, round_i};
    beam_index   <= done_beam;
    beam_in_band <= done_in_band;
    beam_close   <= done_close;
  end

  // Sign copies for the squares
  for (genvar copy = 0; copy < 5; copy++) begin : gen_beam_sign
    (* keep *)
    always_ff @(posedge beam_clock) begin
      beam_sign_i[copy] <= round_i[15];
    end

    (* keep *)
    always_ff @(posedge beam_clock) begin
      beam_sign_q[copy] <= round_q[15];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= done_valid;
    end
  end

  // ==========================================================================
  // SQR stage
  // ==========================================================================

  logic [31:0]     energy_sum;
  logic [31:0]     energy_carry;
  logic            sqr_clock;
  logic [31:0]     sqr_sum;
  logic [31:0]     sqr_carry;
  logic [3:0][3:0] sqr_select;
  logic [3:0]      sqr_write;
  logic [3:0][2:0] sqr_clear;
  logic [3:0]      sqr_hold;

  vbf_tile_square u_square (
    .part_i (beam_data[15:0]),
    .sign_i (beam_sign_i),
    .part_q (beam_data[31:16]),
    .sign_q (beam_sign_q),
    .sum    (energy_sum),
    .carry  (energy_carry)
  );

  vbf_clock_gate u_sqr_gate (
    .clk       (core_clk),
    .enable    (beam_valid),
    .scan_en   (scan_en),
    .gated_clk (sqr_clock)
  );

  always_ff @(posedge sqr_clock) begin
    sqr_sum   <= energy_sum;
    sqr_carry <= energy_carry;
  end

  // Old-sum select copies, at most 11 loads each
  for (genvar beam = 0; beam < 4; beam++) begin : gen_sqr_select
    logic continue_sum;

    assign continue_sum = (beam_index == 2'(beam)) & !beam_close;

    for (genvar copy = 0; copy < 4; copy++) begin : gen_copy
      (* keep *)
      always_ff @(posedge sqr_clock) begin
        sqr_select[beam][copy] <= continue_sum;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      sqr_write <= '0;
      sqr_hold  <= '0;
    end else begin
      for (int beam = 0; beam < 4; beam++) begin
        sqr_write[beam] <= beam_valid & (beam_index == 2'(beam)) & (beam_close | beam_in_band);
        sqr_hold[beam]  <= beam_valid & (beam_index == 2'(beam)) & beam_close;
      end
    end
  end

  // Clear copies, one for each third of a subband sum
  for (genvar beam = 0; beam < 4; beam++) begin : gen_sqr_clear
    logic clear_sum;

    assign clear_sum = beam_valid & (beam_index == 2'(beam)) & beam_close & !beam_in_band;

    for (genvar copy = 0; copy < 3; copy++) begin : gen_copy
      (* keep *)
      always_ff @(posedge core_clk) begin
        if (reset) begin
          sqr_clear[beam][copy] <= 1'b0;
        end else begin
          sqr_clear[beam][copy] <= clear_sum;
        end
      end
    end
  end

  // ==========================================================================
  // NRG stage
  // ==========================================================================

  logic [3:0][42:0] nrg_sum;
  logic [3:0][31:0] nrg_held;
  logic [42:0]      old_sum;
  logic [42:0]      added_sum;
  logic [42:0]      added_carry;
  logic [42:0]      next_sum;

  // Old sum of the beam, zero on a close
  for (genvar index = 0; index < 43; index++) begin : gen_old_sum
    localparam int COPY = index / 11;

    assign old_sum[index] = (nrg_sum[0][index] & sqr_select[0][COPY])
                          | (nrg_sum[1][index] & sqr_select[1][COPY])
                          | (nrg_sum[2][index] & sqr_select[2][COPY])
                          | (nrg_sum[3][index] & sqr_select[3][COPY]);
  end

  vbf_csa_3to2 #(
    .WIDTH (43)
  ) u_energy_csa (
    .in_a  (old_sum),
    .in_b  (43'(sqr_sum)),
    .in_c  (43'(sqr_carry)),
    .sum   (added_sum),
    .carry (added_carry)
  );

  vbf_tile_adder #(
    .WIDTH (43)
  ) u_energy_adder (
    .in_a (added_sum),
    .in_b (added_carry),
    .sum  (next_sum)
  );

  // Subband sums and held values
  // Reset opens both gates, so the synchronous clear reaches every beam. A
  // close outside the band clears the sum, and energy outside the band is
  // never added because the gate stays shut.
  for (genvar beam = 0; beam < 4; beam++) begin : gen_energy
    logic        sum_clock;
    logic        held_clock;
    logic [42:0] subband_sum;
    logic [31:0] held_value;

    vbf_clock_gate u_sum_gate (
      .clk       (core_clk),
      .enable    (sqr_write[beam] | reset),
      .scan_en   (scan_en),
      .gated_clk (sum_clock)
    );

    vbf_clock_gate u_held_gate (
      .clk       (core_clk),
      .enable    (sqr_hold[beam] | reset),
      .scan_en   (scan_en),
      .gated_clk (held_clock)
    );

    // Each clear copy serves a third of the sum
    always_ff @(posedge sum_clock) begin
      for (int index = 0; index < 43; index++) begin
        if (reset | sqr_clear[beam][index/15]) begin
          subband_sum[index] <= 1'b0;
        end else begin
          subband_sum[index] <= next_sum[index];
        end
      end
    end

    // S >> 3, which always fits 32 bits
    always_ff @(posedge held_clock) begin
      if (reset) begin
        held_value <= '0;
      end else begin
        held_value <= subband_sum[42:11];
      end
    end

    assign nrg_sum[beam]  = subband_sum;
    assign nrg_held[beam] = held_value;
  end

  // ==========================================================================
  // Held value readout
  // ==========================================================================

  // Beam b leaves R + 2 + b. Each byte has its own copy of the request and
  // step chain to keep the selects under 16 loads.
  logic [3:0] esum_step_1;
  logic [3:0] esum_step_2;
  logic [3:0] esum_step_3;
  logic       esum_active;
  logic       esum_clock;

  for (genvar copy = 0; copy < 4; copy++) begin : gen_esum_step
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (reset) begin
        esum_step_1[copy] <= 1'b0;
        esum_step_2[copy] <= 1'b0;
        esum_step_3[copy] <= 1'b0;
      end else begin
        esum_step_1[copy] <= in_esum_req[copy];
        esum_step_2[copy] <= esum_step_1[copy];
        esum_step_3[copy] <= esum_step_2[copy];
      end
    end
  end

  assign esum_active = in_esum_req[0] | esum_step_1[0] | esum_step_2[0] | esum_step_3[0];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      esum_valid <= 1'b0;
    end else begin
      esum_valid <= esum_active;
    end
  end

  vbf_clock_gate u_esum_gate (
    .clk       (core_clk),
    .enable    (esum_active),
    .scan_en   (scan_en),
    .gated_clk (esum_clock)
  );

  for (genvar copy = 0; copy < 4; copy++) begin : gen_esum_data
    always_ff @(posedge esum_clock) begin
      esum_data[8*copy +: 8] <= ({8{in_esum_req[copy]}} & nrg_held[0][8*copy +: 8])
                              | ({8{esum_step_1[copy]}} & nrg_held[1][8*copy +: 8])
                              | ({8{esum_step_2[copy]}} & nrg_held[2][8*copy +: 8])
                              | ({8{esum_step_3[copy]}} & nrg_held[3][8*copy +: 8]);
    end
  end

endmodule
