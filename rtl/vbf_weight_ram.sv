// ============================================================================
// vbf_weight_ram.sv  Weight SRAM wrapper
// ============================================================================

module vbf_weight_ram (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data
);

  // A write only comes in a cycle without a read. The enable is held off in
  // scan shift.
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   ((read_enable | write_enable) & !scan_en),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
