// Scan chain shifter and checker
`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4,
  parameter real PERIOD_NS = 10.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int longest;
  int failed;

  initial begin
    clk = 1'b0;
    scan_in = '0;

    // Read the chain lengths
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c]) || length[c] < 2) begin
        $fatal(1, "SCAN FAIL no length for chain %0d", c);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // Make the flush and random patterns
    // Each pattern is as long as its chain, and the chain's length of
    // zeros behind them carries the random one out.
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[3 * length[c]];
      for (int t = 0; t < 3 * length[c]; t++) begin
        if (t < length[c]) begin
          pattern[c][t] = (t / 2) % 2;
        end else if (t < 2 * length[c]) begin
          pattern[c][t] = $urandom_range(1);
        end else begin
          pattern[c][t] = 1'b0;
        end
      end
      mismatches[c] = 0;
      unknowns[c] = 0;
      $display("SCAN chain %0d: %0d flops", c, length[c]);
    end

    // Shift
    // The bit on scan_in before edge k leaves the chain after edge
    // k + length - 1, and each flop inverts it once, since the chain
    // links QN to SI.
    for (int k = 1; k <= 3 * longest; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = k - 1 < 3 * length[c] ? pattern[c][k - 1] : 1'b0;
      end
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        int t;
        logic expected;
        t = k - length[c];
        if (t < 0 || t >= 2 * length[c]) begin
          continue;
        end
        expected = pattern[c][t] ^ length[c][0];
        if ($isunknown(scan_out[c])) begin
          if (unknowns[c] < 4) begin
            $display("SCAN chain %0d: scan_out is %b after edge %0d, bit %0d of the %s pattern",
                     c, scan_out[c], k, t % length[c], t < length[c] ? "flush" : "random");
          end
          unknowns[c]++;
        end else if (scan_out[c] !== expected) begin
          if (mismatches[c] < 4) begin
            $display("SCAN chain %0d: scan_out is %b, expected %b after edge %0d, bit %0d of the %s pattern",
                     c, scan_out[c], expected, k, t % length[c], t < length[c] ? "flush" : "random");
          end
          mismatches[c]++;
        end
      end
      if (k % 1000 == 0) begin
        $display("SCAN %0d of %0d edges", k, 3 * longest);
      end
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && unknowns[c] == 0) begin
        $display("SCAN chain %0d: pass, %0d bits out", c, 2 * length[c]);
      end else begin
        $display("SCAN chain %0d: FAIL, %0d wrong and %0d unknown of %0d bits",
                 c, mismatches[c], unknowns[c], 2 * length[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
