// ============================================================================
// vbf_tile_lane.sv  One complex multiply lane in carry-save form
// ============================================================================

module vbf_tile_lane (
  input  logic [23:0] sample_real,
  input  logic [23:0] sample_imag,
  input  logic [15:0] weight,
  output logic [20:0] real_sum,
  output logic [20:0] real_carry,
  output logic [20:0] imag_sum,
  output logic [20:0] imag_carry
);

  logic [3:0] weight_i_plus_one;
  logic [3:0] weight_i_minus_one;
  logic [3:0] weight_i_plus_two;
  logic [3:0] weight_i_minus_two;
  logic [3:0] weight_q_plus_one;
  logic [3:0] weight_q_minus_one;
  logic [3:0] weight_q_plus_two;
  logic [3:0] weight_q_minus_two;

  // Booth digits
  vbf_booth_encoder u_encode_i (
    .multiplier (weight[7:0]),
    .plus_one   (weight_i_plus_one),
    .minus_one  (weight_i_minus_one),
    .plus_two   (weight_i_plus_two),
    .minus_two  (weight_i_minus_two)
  );

  vbf_booth_encoder u_encode_q (
    .multiplier (weight[15:8]),
    .plus_one   (weight_q_plus_one),
    .minus_one  (weight_q_minus_one),
    .plus_two   (weight_q_plus_two),
    .minus_two  (weight_q_minus_two)
  );

  // Real part, xI.wI - xQ.wQ
  // Swapping the plus and minus digits of wQ gives the digits of -wQ, which
  // also covers wQ = -128.
  vbf_tile_lane_part u_real (
    .first_sample     (sample_real[11:0]),
    .first_plus_one   (weight_i_plus_one),
    .first_minus_one  (weight_i_minus_one),
    .first_plus_two   (weight_i_plus_two),
    .first_minus_two  (weight_i_minus_two),
    .second_sample    (sample_real[23:12]),
    .second_plus_one  (weight_q_minus_one),
    .second_minus_one (weight_q_plus_one),
    .second_plus_two  (weight_q_minus_two),
    .second_minus_two (weight_q_plus_two),
    .sum              (real_sum),
    .carry            (real_carry)
  );

  // Imaginary part, xI.wQ + xQ.wI
  vbf_tile_lane_part u_imag (
    .first_sample     (sample_imag[11:0]),
    .first_plus_one   (weight_q_plus_one),
    .first_minus_one  (weight_q_minus_one),
    .first_plus_two   (weight_q_plus_two),
    .first_minus_two  (weight_q_minus_two),
    .second_sample    (sample_imag[23:12]),
    .second_plus_one  (weight_i_plus_one),
    .second_minus_one (weight_i_minus_one),
    .second_plus_two  (weight_i_plus_two),
    .second_minus_two (weight_i_minus_two),
    .sum              (imag_sum),
    .carry            (imag_carry)
  );

endmodule
