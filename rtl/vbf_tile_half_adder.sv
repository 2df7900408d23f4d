// ============================================================================
// vbf_tile_half_adder.sv  Row of half adders ahead of a prefix tree
// ============================================================================

// Kept as its own module, so that synthesis cannot copy the first adder
// level onto the register outputs that feed it.
(* keep_hierarchy *)
module vbf_tile_half_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] generate_bits,
  output logic [WIDTH-1:0] propagate_bits
);

  assign generate_bits  = in_a & in_b;
  assign propagate_bits = in_a ^ in_b;

endmodule
