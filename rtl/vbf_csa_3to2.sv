// ============================================================================
// vbf_csa_3to2.sv  Row of full adders, three rows to two
// ============================================================================

module vbf_csa_3to2 #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum      = in_a ^ in_b ^ in_c;
  assign majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);

  // The carry out of the top bit is dropped, so the rows add modulo 2^WIDTH.
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
