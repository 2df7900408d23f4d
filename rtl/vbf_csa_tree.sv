// ============================================================================
// vbf_csa_tree.sv  Wallace tree of 3:2 rows down to two
// ============================================================================

module vbf_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count);
    return count - count / 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each level compresses its rows in threes, and the rows left over pass on
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    logic [COUNT-1:0][WIDTH-1:0]        level_in;
    logic [COUNT-GROUPS-1:0][WIDTH-1:0] level_out;

    if (level == 0) begin : gen_first
      assign level_in = rows;
    end else begin : gen_next
      assign level_in = gen_level[level-1].level_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      vbf_csa_3to2 #(
        .WIDTH (WIDTH)
      ) u_csa (
        .in_a  (level_in[3*group]),
        .in_b  (level_in[3*group+1]),
        .in_c  (level_in[3*group+2]),
        .sum   (level_out[2*group]),
        .carry (level_out[2*group+1])
      );
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : gen_pass
      assign level_out[row-GROUPS] = level_in[row];
    end
  end

  assign sum   = gen_level[LEVELS-1].level_out[0];
  assign carry = gen_level[LEVELS-1].level_out[1];

endmodule
