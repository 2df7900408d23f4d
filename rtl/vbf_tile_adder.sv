// ============================================================================
// vbf_tile_adder.sv  Brent-Kung carry-propagate adder
// ============================================================================

module vbf_tile_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] half_generate;
  logic [WIDTH-1:0] half_sum;

  vbf_tile_half_adder #(
    .WIDTH (WIDTH)
  ) u_half_adder (
    .in_a           (in_a),
    .in_b           (in_b),
    .generate_bits  (half_generate),
    .propagate_bits (half_sum)
  );

  vbf_tile_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_prefix (
    .generate_bits  (half_generate),
    .propagate_bits (half_sum),
    .sum            (sum)
  );

endmodule
