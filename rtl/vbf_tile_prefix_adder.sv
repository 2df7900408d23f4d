// ============================================================================
// vbf_tile_prefix_adder.sv  Brent-Kung carry tree and sum
// ============================================================================

module vbf_tile_prefix_adder #(
  parameter int WIDTH       = 8,
  parameter int FIRST_LEVEL = 0
) (
  input  logic [WIDTH-1:0] generate_bits,
  input  logic [WIDTH-1:0] propagate_bits,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] carry;

  // Up-sweep, groups of 2, 4, 8 and so on
  // Group generates below FIRST_LEVEL arrive already formed on
  // generate_bits, and only their group propagates are built here.
  for (genvar level = 0; level < LEVELS; level++) begin : gen_up
    logic [WIDTH-1:0] generate_in;
    logic [WIDTH-1:0] propagate_in;
    logic [WIDTH-1:0] generate_out;
    logic [WIDTH-1:0] propagate_out;

    if (level == 0) begin : gen_first
      assign generate_in  = generate_bits;
      assign propagate_in = propagate_bits;
    end else begin : gen_next
      assign generate_in  = gen_up[level-1].generate_out;
      assign propagate_in = gen_up[level-1].propagate_out;
    end

    for (genvar index = 0; index < WIDTH; index++) begin : gen_bit
      if ((index + 1) % (2 << level) == 0 && level >= FIRST_LEVEL) begin : gen_node
        assign generate_out[index]  = generate_in[index] | (propagate_in[index] & generate_in[index-(1<<level)]);
        assign propagate_out[index] = propagate_in[index] & propagate_in[index-(1<<level)];
      end else if ((index + 1) % (2 << level) == 0) begin : gen_formed
        assign generate_out[index]  = generate_in[index];
        assign propagate_out[index] = propagate_in[index] & propagate_in[index-(1<<level)];
      end else begin : gen_pass
        assign generate_out[index]  = generate_in[index];
        assign propagate_out[index] = propagate_in[index];
      end
    end
  end

  assign group_propagate = gen_up[LEVELS-1].propagate_out;

  // Down-sweep, filling in the bits between the group ends
  for (genvar step = 0; step < LEVELS - 1; step++) begin : gen_down
    localparam int LEVEL = LEVELS - 2 - step;

    logic [WIDTH-1:0] generate_in;
    logic [WIDTH-1:0] generate_out;

    if (step == 0) begin : gen_first
      assign generate_in = gen_up[LEVELS-1].generate_out;
    end else begin : gen_next
      assign generate_in = gen_down[step-1].generate_out;
    end

    for (genvar index = 0; index < WIDTH; index++) begin : gen_bit
      if ((index + 1) % (2 << LEVEL) == (1 << LEVEL) && index >= (2 << LEVEL)) begin : gen_node
        assign generate_out[index] = generate_in[index] | (group_propagate[index] & generate_in[index-(1<<LEVEL)]);
      end else begin : gen_pass
        assign generate_out[index] = generate_in[index];
      end
    end
  end

  assign carry = gen_down[LEVELS-2].generate_out;

  // The carry out of the top bit is dropped, so the sum is modulo 2^WIDTH.
  assign sum = propagate_bits ^ {carry[WIDTH-2:0], 1'b0};

endmodule
