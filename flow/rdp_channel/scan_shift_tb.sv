// Scan shift test of the routed partition

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FLUSH = 1000;
  localparam int WINDOW = 2400;
  localparam int LONGEST = 1200;

  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift at 100 MHz, the shift mode's clock
  always #5 core_clk = ~core_clk;

  // Leave the functional inputs open, since scan_en selects SI
  rdp_channel dut (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic [CHAINS-1:0] sent [WINDOW];
  logic [CHAINS-1:0] seen [WINDOW];
  int flops;
  int total;
  int shortest;
  int longest;
  int failures;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan shift: give +flops=N, the scan flop count of the netlist");
    end

    // Flush every chain with zeros
    $display("scan shift: flushing for %0d cycles", FLUSH);
    repeat (FLUSH) @(negedge core_clk);

    // Send random bits and record what comes out
    $display("scan shift: sending %0d random bits into each chain", WINDOW);
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      scan_in = $urandom;
      sent[cycle] = scan_in;
    end

    // Find each chain's length and polarity
    total = 0;
    shortest = LONGEST;
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = 0;
      for (int length = 1; length <= LONGEST && !found; length++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = length; cycle < WINDOW; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ polarity[0])) begin
              match = 1'b0;
              break;
            end
          end
          if (match) begin
            found = length;
            // Each SDFH stage passes its input on inverted at QN
            if (polarity != length % 2) begin
              $error("scan shift: chain %0d of %0d flops has polarity %0d, expected %0d", chain, length, polarity, length % 2);
              failures++;
            end
            $display("scan shift: chain %0d has %0d flops, %s", chain, length, polarity ? "inverted" : "not inverted");
          end
        end
      end
      if (!found) begin
        $error("scan shift: chain %0d does not shift", chain);
        failures++;
      end
      total += found;
      shortest = found < shortest ? found : shortest;
      longest = found > longest ? found : longest;
    end

    // Check the count and the balance
    if (total != flops) begin
      $error("scan shift: chains hold %0d flops, the netlist has %0d", total, flops);
      failures++;
    end
    if (longest - shortest > 1) begin
      $error("scan shift: chains run from %0d to %0d flops", shortest, longest);
      failures++;
    end
    if (failures) begin
      $fatal(1, "scan shift: FAIL, %0d faults", failures);
    end
    $display("scan shift: PASS, %0d flops in %0d chains", total, CHAINS);
    $finish;
  end

endmodule
