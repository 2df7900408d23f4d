// ============================================================================
// vbf_history.sv  Beam energy history update per subband
// ============================================================================

module vbf_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         close_valid,
  input  logic [2:0]   close_subband,

  output logic [7:0]   esum_req,
  input  logic [7:0]   esum_valid,
  input  logic [255:0] esum_data,

  output logic         e_valid,
  output logic [4:0]   e_beam,
  output logic [31:0]  e_value,
  output logic [2:0]   e_subband
);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Cycle k after the close has step k-1. Tile t is requested at step 4t and
  // beam n reaches s_value four cycles after step n, so the word of beams 2m
  // and 2m+1 is read at step 2m+2, two cycles ahead of its first value.
  localparam logic [5:0] LastStep = 6'd32;

  logic       busy;
  logic [5:0] step;
  logic [5:0] step_next;
  logic [5:0] request_step;
  logic [2:0] subband;
  logic [7:0] updated;
  logic       fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (close_valid) begin
      busy <= 1'b1;
    end else if (step == LastStep) begin
      busy <= 1'b0;
    end
  end

  assign step_next = busy ? step + 6'd1 : 6'd0;

  always_ff @(posedge clk) begin
    step <= step_next;
  end

  // The tile requests decode their own copy of the step, which keeps every
  // step bit within the fanout limit
  vbf_copy_reg #(.Width(6)) u_request_step (
    .clk   (clk),
    .d     (step_next),
    .q     (request_step)
  );

  always_ff @(posedge clk) begin
    if (close_valid) begin
      subband <= close_subband;
      fresh   <= !updated[close_subband];
    end
  end

  assign e_subband = subband;

  // Tile requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      esum_req <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        esum_req[t] <= busy && request_step == 6'(4 * t);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held sums from the tiles
  // ---------------------------------------------------------------------------

  logic        s_valid;
  logic [4:0]  s_beam;
  logic [31:0] s_value;
  logic [31:0] merged;

  always_comb begin
    merged = '0;
    for (int t = 0; t < 8; t++) begin
      merged = merged | (esum_data[32*t +: 32] & {32{esum_valid[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= |esum_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_value <= merged;
  end

  // 32 values a subband, so the count wraps to 0 for the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_beam <= '0;
    end else if (s_valid) begin
      s_beam <= s_beam + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // History read
  // ---------------------------------------------------------------------------

  logic        read_enable;
  logic [3:0]  read_word;
  logic [63:0] read_data;
  logic        read_done;
  logic [31:0] e_hold;
  logic [31:0] e_cur;
  logic [31:0] e_cur_next;
  logic        hold_clk;

  assign read_enable = busy && !step[0] && step != 6'd0;
  assign read_word   = 4'(step[5:1] - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  // E of the even beam goes straight to e_cur and the odd one waits a cycle
  // in e_hold, so the adder sees no select. A subband reads as zero until its
  // first update after a core reset. Each select is registered once for every
  // byte of E.
  logic [3:0] take_read;
  logic [3:0] take_hold;

  for (genvar c = 0; c < 4; c++) begin : g_take
    vbf_copy_reg #(.Width(2)) u_take (
      .clk   (clk),
      .d     ({read_enable && !fresh, read_done && !fresh}),
      .q     ({take_read[c], take_hold[c]})
    );
  end

  vbf_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    e_hold <= read_data[63:32];
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      e_cur_next[b] = (read_data[b] && take_read[b / 8]) || (e_hold[b] && take_hold[b / 8]);
    end
  end

  always_ff @(posedge clk) begin
    e_cur <= e_cur_next;
  end

  // The shifted operand gets its own register, because every bit of E enters
  // two columns of the carry-save row and would reach over 16 inputs.
  logic [28:0] e_high;

  vbf_copy_reg #(.Width(29)) u_high (
    .clk   (clk),
    .d     (e_cur_next[31:3]),
    .q     (e_high)
  );

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------

  logic [31:0] e_shift_inv;
  logic [31:0] csa_sum;
  logic [31:0] csa_carry;
  logic [33:0] e_total;
  logic [31:0] e_next;
  logic [31:0] e_even;
  logic        even_clk;

  // E - (E >> 3) + (S >> 3) is one carry-save row and one adder. The +1 of
  // the subtraction goes into the free low bit of the carry row, and the
  // inverted operand adds 2^32, so bit 33 marks a result above 2^32 - 1,
  // which is limited to 2^32 - 1.
  assign e_shift_inv = ~{3'd0, e_high};
  assign csa_sum     = e_cur ^ e_shift_inv ^ s_value;
  assign csa_carry   = (e_cur & e_shift_inv) | (e_cur & s_value) | (e_shift_inv & s_value);
  assign e_total     = {2'd0, csa_sum} + {1'b0, csa_carry, 1'b1};
  assign e_next      = e_total[33] ? '1 : e_total[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_beam  <= s_beam;
    e_value <= e_next;
  end

  vbf_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (s_valid && !s_beam[0]),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    e_even <= e_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updated <= '0;
    end else if (e_valid && e_beam == 5'd31) begin
      updated[subband] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // History write, both beams of a word at once
  // ---------------------------------------------------------------------------

  vbf_history_ram u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  ({subband, read_word}),
    .read_data     (read_data),
    .write_enable  (e_valid && e_beam[0]),
    .write_address ({subband, e_beam[4:1]}),
    .write_data    ({e_value, e_even})
  );

endmodule
