// ============================================================================
// vbf_reg_port.sv  Register port handshake on the config clock
// ============================================================================

module vbf_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,

  output logic        access_req,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  logic acknowledged;
  logic accept;
  logic complete;
  logic finish;
  logic held_clk;
  logic read_clk;

  vbf_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_ack),
    .sync_out (acknowledged)
  );

  // A new access waits until the core has dropped the previous acknowledge,
  // which also covers an acknowledge still up from before a cfg reset.
  assign accept   = ctl_req && !access_req && !ctl_ack && !acknowledged;
  assign complete = access_req && acknowledged;
  assign finish   = ctl_ack && !ctl_req && !acknowledged;

  // ---------------------------------------------------------------------------
  // Request and acknowledge levels
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_req <= 1'b0;
    end else if (accept) begin
      access_req <= 1'b1;
    end else if (complete) begin
      access_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_ack <= 1'b0;
    end else if (complete) begin
      ctl_ack <= 1'b1;
    end else if (finish) begin
      ctl_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Held access and read data
  // ---------------------------------------------------------------------------

  // These registers have no reset. A cfg reset in the middle of an access
  // leaves the core reading a complete address and write data.
  vbf_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    access_we    <= ctl_we;
    access_addr  <= ctl_addr;
    access_wdata <= ctl_wdata;
  end

  vbf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (complete && !access_we),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ctl_rdata <= access_rdata;
  end

endmodule
