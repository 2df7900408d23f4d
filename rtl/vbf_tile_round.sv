// ============================================================================
// vbf_tile_round.sv  Carry-propagate add, shift and saturate
// ============================================================================

module vbf_tile_round (
  input  logic [25:0] sum_row,
  input  logic [25:0] carry_row,
  input  logic [3:0]  shift [7],
  output logic [15:0] part
);

  logic [25:0]  total;
  logic [25:0]  stage [5];
  logic [24:15] equal;
  logic [15:0]  uniform;
  logic         fits;

  vbf_tile_adder #(
    .WIDTH (26)
  ) u_adder (
    .in_a (sum_row),
    .in_b (carry_row),
    .sum  (total)
  );

  // Arithmetic shift right
  // Shift copies 0 to 5 each serve five bits and copy 6 the saturation
  // test, so every copy stays well under 16 loads.
  assign stage[0] = total;

  for (genvar level = 0; level < 4; level++) begin : gen_level
    localparam int STEP   = 8 >> level;
    localparam int SELECT = 3 - level;

    for (genvar index = 0; index < 26; index++) begin : gen_bit
      localparam int SOURCE = (index + STEP > 25) ? 25 : index + STEP;

      assign stage[level+1][index] = shift[index/5][SELECT] ? stage[level][SOURCE]
                                                            : stage[level][index];
    end
  end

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
  assign part = fits ? stage[4][15:0] : {total[25], {15{!total[25]}}};

endmodule
