// ============================================================================
// vbf_tile_lane_part.sv  Sum of two Booth products in carry-save form
// ============================================================================

module vbf_tile_lane_part (
  input  logic [11:0] first_sample,
  input  logic [3:0]  first_plus_one,
  input  logic [3:0]  first_minus_one,
  input  logic [3:0]  first_plus_two,
  input  logic [3:0]  first_minus_two,
  input  logic [11:0] second_sample,
  input  logic [3:0]  second_plus_one,
  input  logic [3:0]  second_minus_one,
  input  logic [3:0]  second_plus_two,
  input  logic [3:0]  second_minus_two,
  output logic [20:0] sum,
  output logic [20:0] carry
);

  // 2^20 less the row offsets of two products (2 x 85 x 2^12)
  localparam logic [20:0] OFFSET = 21'd352256;

  logic [3:0][12:0] first_row;
  logic [3:0][12:0] second_row;
  logic [3:0]       first_negate;
  logic [3:0]       second_negate;
  logic [8:0][20:0] rows;

  // Partial products
  for (genvar digit = 0; digit < 4; digit++) begin : gen_digit
    vbf_booth_row u_first (
      .multiplicand (first_sample),
      .plus_one     (first_plus_one[digit]),
      .minus_one    (first_minus_one[digit]),
      .plus_two     (first_plus_two[digit]),
      .minus_two    (first_minus_two[digit]),
      .row          (first_row[digit]),
      .negate       (first_negate[digit])
    );

    vbf_booth_row u_second (
      .multiplicand (second_sample),
      .plus_one     (second_plus_one[digit]),
      .minus_one    (second_minus_one[digit]),
      .plus_two     (second_plus_two[digit]),
      .minus_two    (second_minus_two[digit]),
      .row          (second_row[digit]),
      .negate       (second_negate[digit])
    );
  end

  // Row placement
  // The negate bit of each digit sits in the free low bits of the next row.
  assign rows[0] = 21'(first_row[0]);
  assign rows[4] = 21'(second_row[0]);

  for (genvar digit = 1; digit < 4; digit++) begin : gen_place
    assign rows[digit]   = (21'(first_row[digit]) << (2 * digit))
                         | (21'(first_negate[digit-1]) << (2 * digit - 2));
    assign rows[4+digit] = (21'(second_row[digit]) << (2 * digit))
                         | (21'(second_negate[digit-1]) << (2 * digit - 2));
  end

  assign rows[8] = OFFSET
                 | (21'(first_negate[3] ^ second_negate[3]) << 6)
                 | (21'(first_negate[3] & second_negate[3]) << 7);

  // Reduction
  // Every row is non-negative and the rows add to the part plus 2^20, which
  // stays below 2^21, so no carry ever leaves bit 20.
  vbf_csa_tree #(
    .ROWS  (9),
    .WIDTH (21)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
