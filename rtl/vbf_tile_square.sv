// ============================================================================
// vbf_tile_square.sv  Beam energy I^2 + Q^2 in carry-save form
// ============================================================================

module vbf_tile_square (
  input  logic [15:0] part_i,
  input  logic [4:0]  sign_i,
  input  logic [15:0] part_q,
  input  logic [4:0]  sign_q,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  logic [1:0][15:0]  part;
  logic [1:0][4:0]   sign_copy;
  logic [17:0][31:0] rows;

  assign part[0]      = part_i;
  assign part[1]      = part_q;
  assign sign_copy[0] = sign_i;
  assign sign_copy[1] = sign_q;

  // With m = x xor sign, x^2 = m^2 + sign (2m + 1), and every term is a
  // non-negative row, so the rows add exactly to the energy below 2^32. The
  // sign bit of the part drives only its output pin.
  for (genvar index = 0; index < 2; index++) begin : gen_part
    logic [14:0] magnitude;
    logic [31:0] correction;

    vbf_tile_magnitude u_magnitude (
      .part       (part[index][14:0]),
      .sign_copy  (sign_copy[index]),
      .magnitude  (magnitude),
      .correction (correction[15:0])
    );

    assign correction[31:16] = '0;

    // Square of the magnitude
    // Row k holds the k-th cross product m[i] m[j] (i < j) of each column
    // i + j + 1, and row 7 the diagonal m[i] at column 2i.
    for (genvar row = 0; row < 7; row++) begin : gen_cross
      for (genvar column = 0; column < 32; column++) begin : gen_column
        localparam int FIRST = (column > 15) ? column - 15 : 0;
        localparam int LOW   = FIRST + row;
        localparam int HIGH  = column - 1 - LOW;

        if (column >= 1 && LOW < HIGH && HIGH <= 14) begin : gen_term
          assign rows[9*index+row][column] = magnitude[LOW] & magnitude[HIGH];
        end else begin : gen_zero
          assign rows[9*index+row][column] = 1'b0;
        end
      end
    end

    for (genvar column = 0; column < 32; column++) begin : gen_diagonal
      if (column % 2 == 0 && column / 2 <= 14) begin : gen_term
        assign rows[9*index+7][column] = magnitude[column/2];
      end else begin : gen_zero
        assign rows[9*index+7][column] = 1'b0;
      end
    end

    assign rows[9*index+8] = correction;
  end

  vbf_csa_tree #(
    .ROWS  (18),
    .WIDTH (32)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
