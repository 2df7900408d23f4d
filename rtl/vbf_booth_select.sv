// ============================================================================
// vbf_booth_select.sv  Booth multiple select of a 12-bit sample
// ============================================================================

// Kept as its own module, so that synthesis cannot merge the negate into the
// select and take both polarities of every sample bit, which would load each
// sample flop with 20 pins.
(* keep_hierarchy *)
module vbf_booth_select (
  input  logic [11:0] multiplicand,
  input  logic        one,
  input  logic        two,
  output logic [12:0] selected
);

  logic [12:0] single;
  logic [12:0] double;

  assign single   = {multiplicand[11], multiplicand};
  assign double   = {multiplicand, 1'b0};
  assign selected = ({13{one}} & single) | ({13{two}} & double);

endmodule
