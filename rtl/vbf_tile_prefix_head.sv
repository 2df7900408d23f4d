// ============================================================================
// vbf_tile_prefix_head.sv  Half adders and first prefix level
// ============================================================================

module vbf_tile_prefix_head #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] generate_bits,
  output logic [WIDTH-1:0] propagate_bits
);

  logic [WIDTH-1:0] half_generate;

  assign half_generate  = in_a & in_b;
  assign propagate_bits = in_a ^ in_b;

  // Odd bits carry the generate of their pair, even bits their own
  for (genvar index = 0; index < WIDTH; index++) begin : gen_bit
    if (index % 2 == 1) begin : gen_pair
      assign generate_bits[index] = half_generate[index] | (propagate_bits[index] & half_generate[index-1]);
    end else begin : gen_single
      assign generate_bits[index] = half_generate[index];
    end
  end

endmodule
