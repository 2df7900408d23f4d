// ============================================================================
// vieste_bf_scan_tb.sv  Scan shift check of a gate-level netlist
// ============================================================================

`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT vieste_bf
`endif

module vieste_bf_scan_tb #(
  parameter int CHAINS    = 37,
  parameter bit CFG_CLOCK = 1
);

  localparam realtime HALF_PERIOD = 5.0;
  localparam int      CHECK_BITS  = 64;
  localparam int      MAX_REPORTS = 4;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk        = 1'b0;
  logic              rst_n      = 1'b1;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left open, because in shift mode every flop takes
  // its scan input and the SRAM enables are held off.
  if (CFG_CLOCK) begin : with_cfg
    `SCAN_DUT dut (
      .core_clk   (clk),
      .core_rst_n (rst_n),
      .cfg_clk    (clk),
      .cfg_rst_n  (rst_n),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else begin : core_only
    `SCAN_DUT dut (
      .core_clk   (clk),
      .core_rst_n (rst_n),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  always #(HALF_PERIOD) clk = !clk;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length     [CHAINS];
  int inversions [CHAINS];
  bit listed     [CHAINS];
  int errors;

  task automatic read_chains(input string path);
    int    file;
    int    fields;
    int    index;
    int    chain_length;
    int    chain_inversions;
    string line;
    string word;
    string clock_name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open chain file %s", path);
      errors++;
      return;
    end

    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#") begin
        continue;
      end

      fields = $sscanf(line, "%d %d %d %s", index, chain_length, chain_inversions, clock_name);
      if (fields != 4) begin
        $display("FAIL chain file line '%s' has %0d fields", line, fields);
        errors++;
      end else if (index < 0 || index >= CHAINS) begin
        $display("FAIL chain %0d outside 0 to %0d", index, CHAINS - 1);
        errors++;
      end else if (listed[index]) begin
        $display("FAIL chain %0d listed twice", index);
        errors++;
      end else if (chain_length < 0 || chain_inversions < 0) begin
        $display("FAIL chain %0d has a negative count", index);
        errors++;
      end else if (clock_name != "core_clk" && !(CFG_CLOCK && clock_name == "cfg_clk")) begin
        $display("FAIL chain %0d on clock %s", index, clock_name);
        errors++;
      end else begin
        listed[index]     = 1'b1;
        length[index]     = chain_length;
        inversions[index] = chain_inversions;
      end
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("FAIL chain %0d missing from %s", chain, path);
        errors++;
      end
    end
  endtask

  // Each chain gets its own sequence, so that swapped chains are caught
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] mix;
    mix = (cycle * 32'h9e37_79b1) ^ ((chain + 1) * 32'h85eb_ca77);
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h85eb_ca6b;
    mix = mix ^ (mix >> 13);
    mix = mix * 32'hc2b2_ae35;
    mix = mix ^ (mix >> 16);
    return mix[31];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  string path;
  int    longest;
  int    checked  [CHAINS];
  int    mismatch [CHAINS];

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      path = "scan_chains.txt";
    end
    read_chains(path);
    if (errors != 0) begin
      $display("SCAN FAIL %0d errors", errors);
      $finish;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Bit k enters before rising edge k and leaves a chain of length L,
    // inverted by its parity, ahead of rising edge k + L.
    for (int cycle = 0; cycle < longest + CHECK_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end

      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ inversions[chain][0])) begin
            mismatch[chain]++;
            errors++;
            if (mismatch[chain] <= MAX_REPORTS) begin
              $display("FAIL chain %0d shift %0d scan_out %b expected %b", chain, cycle,
                       scan_out[chain], pattern(chain, cycle - length[chain]) ^ inversions[chain][0]);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  inversions %5d  checked %5d  mismatches %5d",
               chain, length[chain], inversions[chain], checked[chain], mismatch[chain]);
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
