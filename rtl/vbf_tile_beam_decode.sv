// ============================================================================
// vbf_tile_beam_decode.sv  One-hot old-value select of the slot's beam
// ============================================================================

// Kept as its own module, so that synthesis cannot fold the decode into the
// 26-bit select and load each beam field flop with over 16 pins.
(* keep_hierarchy *)
module vbf_tile_beam_decode (
  input  logic [1:0] beam,
  input  logic       enable,
  output logic [3:0] select
);

  for (genvar index = 0; index < 4; index++) begin : gen_select
    assign select[index] = enable & (beam == 2'(index));
  end

endmodule
