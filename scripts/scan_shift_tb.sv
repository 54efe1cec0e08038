// Scan shift testbench

module scan_shift_tb;
  import scan_chains_pkg::*;

  // Each flop sees this many pattern bits go past
  localparam int PATTERN_BITS = 96;
  localparam int CYCLES = LONGEST + PATTERN_BITS;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int failed_chains;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run the scan clock at 100 MHz
  always #5 clk = !clk;

  initial begin
    logic [31:0] state;

    // Draw a different pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1357_9bdf ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    $display("SCAN shifting %0d cycles through %0d chains, the longest of %0d flops", CYCLES, CHAINS, LONGEST);

    // Shift and compare every output bit after its chain's length
    // Bit k enters at edge k, so after edge m a chain of L flops shows bit m - L + 1.
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_index - LENGTH[chain] + 1;
        if (bit_index >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][bit_index] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("SCAN chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_index,
                scan_out[chain], pattern[chain][bit_index] ^ INVERTED[chain]);
            end
          end
        end
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], checked[chain],
        mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < PATTERN_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("%0d chains failed", failed_chains);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
