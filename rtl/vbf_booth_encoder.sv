// ============================================================================
// vbf_booth_encoder.sv  Radix-4 Booth digits of an 8-bit weight
// ============================================================================

// Kept as its own module, so that synthesis cannot fold the digits into
// every partial product bit and load each weight flop with over 16 pins.
(* keep_hierarchy *)
module vbf_booth_encoder (
  input  logic [7:0] multiplier,
  output logic [3:0] plus_one,
  output logic [3:0] minus_one,
  output logic [3:0] plus_two,
  output logic [3:0] minus_two
);

  logic [8:0] padded;

  assign padded = {multiplier, 1'b0};

  for (genvar digit = 0; digit < 4; digit++) begin : gen_digit
    logic [2:0] group_bits;
    logic       odd;

    assign group_bits       = padded[2*digit +: 3];
    assign odd              = group_bits[1] ^ group_bits[0];
    assign plus_one[digit]  = !group_bits[2] & odd;
    assign minus_one[digit] = group_bits[2] & odd;
    assign plus_two[digit]  = !group_bits[2] & group_bits[1] & group_bits[0];
    assign minus_two[digit] = group_bits[2] & !group_bits[1] & !group_bits[0];
  end

endmodule
