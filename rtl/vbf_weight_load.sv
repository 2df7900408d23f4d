// ============================================================================
// vbf_weight_load.sv  Weight port, write pipeline and half swap
// ============================================================================

module vbf_weight_load
  import vbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  wt_valid,
  output logic                  wt_ready,
  input  logic [9:0]            wt_addr,
  input  logic [127:0]          wt_data,
  input  logic                  wt_commit,

  input  logic [1:0]            read_enable,
  output logic [7:0]            write_enable,
  output logic [1:0][7:0]       write_address,
  output logic [1:0][127:0]     write_data,
  output logic                  write_waiting,

  input  logic                  apply_sos,
  output logic                  apply_swap,
  input  logic                  swap_read,
  output logic                  active_half,
  output logic                  weights_valid,
  output logic                  swap_pending,
  output logic                  ev_wt_short
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic         accept;
  logic         port_clk;
  logic         port_valid;
  logic [9:0]   port_addr;
  logic [127:0] port_data;

  assign accept = wt_valid & wt_ready;

  vbf_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_addr <= wt_addr;
    port_data <= wt_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // ==========================================================================
  // Set count
  // ==========================================================================

  logic [9:0] word_count;
  logic       set_full;
  logic       complete;

  assign complete = set_full | (word_count == 10'(VBF_SET_WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count  <= '0;
      set_full    <= 1'b0;
      ev_wt_short <= 1'b0;
    end else begin
      ev_wt_short <= accept & wt_commit & !complete;
      if (accept) begin
        word_count <= wt_commit ? 10'd0 : word_count + 10'd1;
        set_full   <= !wt_commit & complete;
      end
    end
  end

  // ==========================================================================
  // Write stage, one copy for each half of the die
  // ==========================================================================

  logic [1:0]      stage_valid;
  logic [1:0][1:0] stage_tile;
  logic [1:0]      stage_written;
  logic            written;

  for (genvar h = 0; h < 2; h++) begin : gen_stage
    logic         load;
    logic         stage_clk;
    logic [1:0]   tile;
    logic [7:0]   address;
    logic [127:0] data;

    assign load = port_valid & (port_addr[9] == 1'(h));

    vbf_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    // Words always go to the shadow half. The active half cannot change while
    // a word is in flight.
    always_ff @(posedge stage_clk) begin
      tile    <= port_addr[8:7];
      address <= {!active_half, port_addr[6:0]};
      data    <= port_data;
    end

    assign stage_tile[h]    = tile;
    assign write_address[h] = address;
    assign write_data[h]    = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[h] <= 1'b0;
      end else if (load) begin
        stage_valid[h] <= 1'b1;
      end else if (stage_written[h]) begin
        stage_valid[h] <= 1'b0;
      end
    end

    assign stage_written[h] = stage_valid[h] & !read_enable[h];

    for (genvar t = 0; t < 4; t++) begin : gen_enable
      assign write_enable[4*h + t] = stage_written[h] & (stage_tile[h] == 2'(t));
    end
  end

  assign written       = |stage_written;
  assign write_waiting = |stage_valid;

  // ==========================================================================
  // Flow control and half swap
  // ==========================================================================

  // One word is in flight at a time, so words reach the SRAMs in the order
  // they were accepted and a commit word is always written last.
  logic in_flight;
  logic in_flight_next;
  logic commit_flight;
  logic commit_written;
  logic swap_pending_next;
  logic activate;

  assign in_flight_next = accept | (in_flight & !written);

  // The first set after a reset becomes active as soon as it is written.
  assign activate   = written & commit_flight & !weights_valid;
  assign apply_swap = apply_sos & commit_written;

  assign swap_pending_next = (accept & wt_commit & complete)
                           | (swap_pending & !activate & !swap_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight      <= 1'b0;
      commit_flight  <= 1'b0;
      commit_written <= 1'b0;
      swap_pending   <= 1'b0;
      weights_valid  <= 1'b0;
      active_half    <= 1'b0;
      wt_ready       <= 1'b0;
    end else begin
      in_flight    <= in_flight_next;
      swap_pending <= swap_pending_next;
      wt_ready     <= !in_flight_next & !swap_pending_next;

      if (accept) begin
        commit_flight <= wt_commit & complete;
      end else if (written) begin
        commit_flight <= 1'b0;
      end

      if (written & commit_flight & weights_valid) begin
        commit_written <= 1'b1;
      end else if (apply_swap) begin
        commit_written <= 1'b0;
      end

      if (activate) begin
        weights_valid <= 1'b1;
      end

      if (activate | apply_swap) begin
        active_half <= !active_half;
      end
    end
  end

endmodule
