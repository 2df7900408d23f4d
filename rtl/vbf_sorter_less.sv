// ============================================================================
// vbf_sorter_less.sv  Unsigned compare of an entry with the input
// ============================================================================

// The compare stands in its own hierarchy, so that synthesis cannot fold the
// entry's valid flag into the comparator, where it reached 77 inputs.
(* keep_hierarchy *)
module vbf_sorter_less (
  input  logic [31:0] entry,
  input  logic [31:0] value,
  output logic        less
);

  assign less = entry < value;

endmodule
