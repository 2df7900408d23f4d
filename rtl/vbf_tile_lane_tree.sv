// ============================================================================
// vbf_tile_lane_tree.sv  Lane sum and beam accumulate, one part
// ============================================================================

module vbf_tile_lane_tree (
  input  logic [20:0] lane_sum [8],
  input  logic [20:0] lane_carry [8],
  input  logic [25:0] beam_sum [4],
  input  logic [25:0] beam_carry [4],
  input  logic [3:0]  beam_select [4],
  input  logic [25:0] start,
  output logic [25:0] sum,
  output logic [25:0] carry
);

  logic [25:0] old_sum;
  logic [25:0] old_carry;
  logic [25:0] rows [18];

  // Old value of the slot's beam
  // Select copy 0 and 1 drive the sum row halves, 2 and 3 the carry row
  // halves, to keep each select flop under 16 loads. All selects are low in
  // a beam's first slot, and start then holds the initial value.
  for (genvar index = 0; index < 26; index++) begin : gen_old
    localparam int HALF = index / 13;

    assign old_sum[index]   = (beam_sum[0][index] & beam_select[0][HALF])
                            | (beam_sum[1][index] & beam_select[1][HALF])
                            | (beam_sum[2][index] & beam_select[2][HALF])
                            | (beam_sum[3][index] & beam_select[3][HALF])
                            | start[index];
    assign old_carry[index] = (beam_carry[0][index] & beam_select[0][2+HALF])
                            | (beam_carry[1][index] & beam_select[1][2+HALF])
                            | (beam_carry[2][index] & beam_select[2][2+HALF])
                            | (beam_carry[3][index] & beam_select[3][2+HALF]);
  end

  // Rows
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    assign rows[2*lane]   = 26'(lane_sum[lane]);
    assign rows[2*lane+1] = 26'(lane_carry[lane]);
  end

  assign rows[16] = old_sum;
  assign rows[17] = old_carry;

  vbf_csa_tree #(
    .ROWS  (18),
    .WIDTH (26)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
