// Shifts a random pattern through every scan chain of the routed netlist.
`timescale 1ps/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam int EXTRA = 256;       // bits checked past the longest chain
  localparam int HALF_PERIOD = 5000;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #HALF_PERIOD shift_clk = ~shift_clk;

  // Both clocks shift at 100 MHz, in phase.
  violane_rfr dut (
    .clk       (shift_clk),
    .pclk      (shift_clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN AND CHECK
  // Every SDFH stage has an inverting output, so a chain of odd length returns the pattern inverted.
  int longest;
  int checked    [CHAINS];
  int mismatches [CHAINS];
  bit pattern    [CHAINS][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int edge_index = 0; edge_index < longest + EXTRA; edge_index++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int source;
        logic expected;
        length = CHAIN_LENGTH[chain];
        source = edge_index - length;
        if (source >= 0) begin
          expected = pattern[chain][source] ^ length[0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d bit %0d: scan_out %b, expected %b", chain, source, scan_out[chain], expected);
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][edge_index];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %4d checked %4d mismatches %0d", chain, CHAIN_LENGTH[chain],
               checked[chain], mismatches[chain]);
      if (checked[chain] < EXTRA || mismatches[chain] != 0)
        $error("chain %0d failed the shift", chain);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
