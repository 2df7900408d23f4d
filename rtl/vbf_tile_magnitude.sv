// ============================================================================
// vbf_tile_magnitude.sv  Square operands of a beam part
// ============================================================================

// Kept as its own module, so that synthesis cannot fold the xor into every
// cross product and load the beam flops with over 16 pins.
(* keep_hierarchy *)
module vbf_tile_magnitude (
  input  logic [14:0] part,
  input  logic [4:0]  sign_copy,
  output logic [14:0] magnitude,
  output logic [15:0] correction
);

  // Magnitude less one for negative parts
  for (genvar position = 0; position < 15; position++) begin : gen_magnitude
    assign magnitude[position] = part[position] ^ sign_copy[position/8];
  end

  // Correction row, sign (2m + 1)
  assign correction[0] = sign_copy[2];

  for (genvar position = 0; position < 15; position++) begin : gen_correction
    assign correction[position+1] = sign_copy[2+position/5] & !part[position];
  end

endmodule
