// ============================================================================
// vbf_tile_adder.sv  Brent-Kung carry-propagate adder
// ============================================================================

module vbf_tile_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_generate;
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] propagate_bits;

  vbf_tile_half_adder #(
    .WIDTH (WIDTH)
  ) u_half_adder (
    .in_a           (in_a),
    .in_b           (in_b),
    .generate_bits  (half_generate),
    .propagate_bits (half_sum)
  );

  // A level only writes bits that the same level does not read, so the
  // blocking updates below give the same prefix tree as separate levels.
  always_comb begin
    generate_bits  = half_generate;
    propagate_bits = half_sum;

    // Up-sweep, groups of 2, 4, 8 and so on
    for (int level = 0; level < LEVELS; level++) begin
      for (int index = 0; index < WIDTH; index++) begin
        if ((index + 1) % (2 << level) == 0) begin
          generate_bits[index]  = generate_bits[index] | (propagate_bits[index] & generate_bits[index-(1<<level)]);
          propagate_bits[index] = propagate_bits[index] & propagate_bits[index-(1<<level)];
        end
      end
    end

    // Down-sweep, filling in the bits between the group ends
    for (int level = LEVELS - 2; level >= 0; level--) begin
      for (int index = 0; index < WIDTH; index++) begin
        if ((index + 1) % (2 << level) == (1 << level) && index >= (2 << level)) begin
          generate_bits[index]  = generate_bits[index] | (propagate_bits[index] & generate_bits[index-(1<<level)]);
          propagate_bits[index] = propagate_bits[index] & propagate_bits[index-(1<<level)];
        end
      end
    end
  end

  // The carry out of the top bit is dropped, so the sum is modulo 2^WIDTH.
  assign sum = half_sum ^ {generate_bits[WIDTH-2:0], 1'b0};

endmodule
