// ============================================================================
// vbf_booth_row.sv  Booth partial product of a 12-bit sample
// ============================================================================

module vbf_booth_row (
  input  logic [11:0] multiplicand,
  input  logic        plus_one,
  input  logic        minus_one,
  input  logic        plus_two,
  input  logic        minus_two,
  output logic [12:0] row,
  output logic        negate
);

  logic        one;
  logic        two;
  logic [12:0] selected;
  logic [12:0] signed_row;

  assign one    = plus_one | minus_one;
  assign two    = plus_two | minus_two;
  assign negate = minus_one | minus_two;

  vbf_booth_select u_select (
    .multiplicand (multiplicand),
    .one          (one),
    .two          (two),
    .selected     (selected)
  );

  assign signed_row = selected ^ {13{negate}};

  // Inverting the sign bit adds 2^12 and leaves a non-negative row. The
  // negate bit and the offset are added by the caller.
  assign row = {!signed_row[12], signed_row[11:0]};

endmodule
