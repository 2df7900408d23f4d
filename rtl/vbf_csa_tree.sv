// ============================================================================
// vbf_csa_tree.sv  Wallace tree of 3:2 rows down to two
// ============================================================================

module vbf_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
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

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : gen_input
    assign level_rows[0][row] = rows[row];
  end

  // Each level compresses the rows in threes, and the rows left over pass on
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      vbf_csa_3to2 #(
        .WIDTH (WIDTH)
      ) u_csa (
        .in_a  (level_rows[level][3*group]),
        .in_b  (level_rows[level][3*group+1]),
        .in_c  (level_rows[level][3*group+2]),
        .sum   (level_rows[level+1][2*group]),
        .carry (level_rows[level+1][2*group+1])
      );
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : gen_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end
  end

  assign sum   = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
