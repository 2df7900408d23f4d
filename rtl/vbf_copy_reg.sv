// ============================================================================
// vbf_copy_reg.sv  Register copy kept apart for fanout
// ============================================================================

// Synthesis merges flops with equal inputs, and a keep attribute on the flop
// is lost at flop mapping, so each copy sits in its own hierarchy. A copy has
// no reset of its own and clears through its input during a reset.
(* keep_hierarchy *)
module vbf_copy_reg #(
  parameter int Width = 1
) (
  input  logic             clk,
  input  logic [Width-1:0] d,
  output logic [Width-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
