// ============================================================================
// vbf_reset_sync.sv  Reset synchronizer for an active-low reset pin
// ============================================================================

module vbf_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic meta;

  // Both edges pass through two flops, because the kit's scan flops have
  // no asynchronous reset.
  always_ff @(posedge clk) begin
    meta  <= rst_pin_n;
    rst_n <= meta;
  end

endmodule
