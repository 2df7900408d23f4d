// ============================================================================
// vbf_tile_lane_tree.sv  Lane sum and beam accumulate, one part
// ============================================================================

module vbf_tile_lane_tree (
  input  logic [7:0][20:0] lane_sum,
  input  logic [7:0][20:0] lane_carry,
  input  logic [3:0][25:0] beam_sum,
  input  logic [3:0][25:0] beam_carry,
  input  logic [1:0][1:0]  select_beam,
  input  logic [1:0]       select_continue,
  input  logic [25:0]      start,
  output logic [25:0]      sum,
  output logic [25:0]      carry
);

  logic [3:0][3:0]   select;
  logic [25:0]       old_sum;
  logic [25:0]       old_carry;
  logic [17:0][25:0] rows;

  // Old-value selects
  // Selects 0 and 1 drive the sum row halves and take beam field copy 0,
  // selects 2 and 3 the carry row halves with copy 1. Each select stays at
  // 13 loads. The decode sits here rather than ahead of the MUL registers to
  // lengthen this stage, which is otherwise the shortest of the pipeline.
  for (genvar copy = 0; copy < 4; copy++) begin : gen_decode
    vbf_tile_beam_decode u_decode (
      .beam   (select_beam[copy/2]),
      .enable (select_continue[copy/2]),
      .select (select[copy])
    );
  end

  // Old value of the slot's beam
  // All selects are low in a beam's first slot, and start then holds the
  // initial value.
  for (genvar index = 0; index < 26; index++) begin : gen_old
    localparam int HALF = index / 13;

    assign old_sum[index]   = (beam_sum[0][index] & select[HALF][0])
                            | (beam_sum[1][index] & select[HALF][1])
                            | (beam_sum[2][index] & select[HALF][2])
                            | (beam_sum[3][index] & select[HALF][3])
                            | start[index];
    assign old_carry[index] = (beam_carry[0][index] & select[2+HALF][0])
                            | (beam_carry[1][index] & select[2+HALF][1])
                            | (beam_carry[2][index] & select[2+HALF][2])
                            | (beam_carry[3][index] & select[2+HALF][3]);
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
