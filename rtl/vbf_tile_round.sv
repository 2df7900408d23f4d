// ============================================================================
// vbf_tile_round.sv  Carry-propagate add, shift and saturate
// ============================================================================

module vbf_tile_round (
  input  logic [25:0]     generate_row,
  input  logic [25:0]     propagate_row,
  input  logic [6:0][3:0] shift,
  output logic [15:0]     part
);

  logic [25:0]  total;
  logic [25:0]  shifted;
  logic [24:15] equal;
  logic [15:0]  uniform;
  logic         fits;

  // The pair generates of the first prefix level come from the registers
  vbf_tile_prefix_adder #(
    .WIDTH       (26),
    .FIRST_LEVEL (1)
  ) u_adder (
    .generate_bits  (generate_row),
    .propagate_bits (propagate_row),
    .sum            (total)
  );

  // Arithmetic shift right
  // Shift copies 0 to 5 each serve five bits and copy 6 the saturation
  // test, so every copy stays well under 16 loads.
  for (genvar level = 0; level < 4; level++) begin : gen_level
    localparam int STEP   = 8 >> level;
    localparam int SELECT = 3 - level;

    logic [25:0] level_in;
    logic [25:0] level_out;

    if (level == 0) begin : gen_first
      assign level_in = total;
    end else begin : gen_next
      assign level_in = gen_level[level-1].level_out;
    end

    for (genvar index = 0; index < 26; index++) begin : gen_bit
      localparam int SOURCE = (index + STEP > 25) ? 25 : index + STEP;

      assign level_out[index] = shift[index/5][SELECT] ? level_in[SOURCE] : level_in[index];
    end
  end

  assign shifted = gen_level[3].level_out;

  // Saturation
  // The shifted value fits in 16 bits when total[25:15+shift] all equal the
  // sign, and the test runs beside the shifter rather than after it.
  for (genvar index = 15; index < 25; index++) begin : gen_equal
    assign equal[index] = total[index] ~^ total[25];
  end

  for (genvar amount = 0; amount < 16; amount++) begin : gen_uniform
    if (amount < 10) begin : gen_test
      assign uniform[amount] = &equal[24:15+amount];
    end else begin : gen_short
      assign uniform[amount] = 1'b1;
    end
  end

  assign fits = uniform[shift[6]];
  assign part = fits ? shifted[15:0] : {total[25], {15{!total[25]}}};

endmodule
