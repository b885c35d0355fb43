// Scan shift through both levels

`timescale 1ns/10ps

module scan_top_tb;

  localparam int CHAINS = 37;
  localparam int SLACK_CYCLES = 600;

  logic          core_clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic [36:0]   scan_in = '0;
  wire  [36:0]   scan_out;
  wire  [7:0]    cmd_ready;
  wire  [7:0]    phy_valid;
  wire  [2047:0] phy_data;
  wire  [7:0]    phy_poison;
  wire  [15:0]   phy_severity;
  wire  [7:0]    phy_parity_error;
  wire  [7:0]    phy_missing;
  wire           fuse_request;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           irq_error;

  // Shift both clocks at 100 MHz, apb_clk a quarter period behind
  always #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 apb_clk = ~apb_clk;
  end

  // Hold shift mode with every functional input at 0
  rdp_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .tsv_lane         ('0),
    .cmd_valid        ('0),
    .cmd_sid          ('0),
    .cmd_ready        (cmd_ready),
    .phy_valid        (phy_valid),
    .phy_data         (phy_data),
    .phy_poison       (phy_poison),
    .phy_severity     (phy_severity),
    .phy_parity_error (phy_parity_error),
    .phy_missing      (phy_missing),
    .fuse_request     (fuse_request),
    .fuse_valid       (1'b0),
    .fuse_addr        ('0),
    .fuse_map         ('0),
    .apb_clk          (apb_clk),
    .apb_rst_n        (1'b1),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        ('0),
    .apb_pwdata       ('0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq_error        (irq_error),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  logic [31:0] lengths [CHAINS];
  logic [3:0]  inversions [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  string lengths_file;
  string inversions_file;
  int longest;
  int window;
  int failures;

  // Search the lengths around the expected one for the measured length and polarity
  function automatic string measure(int chain);
    for (int length = 1; length < window - 64; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        automatic bit match = 1'b1;
        for (int cycle = length; cycle < window; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ polarity[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) return $sformatf("it arrives after %0d flops, %s", length, polarity ? "inverted" : "not inverted");
      end
    end
    return "no length or polarity matches";
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("inversions=%s", inversions_file)) begin
      $fatal(1, "scan top: FAIL, give +lengths=FILE and +inversions=FILE from the chain trace");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 'x;
      inversions[chain] = 'x;
    end
    $readmemh(lengths_file, lengths);
    $readmemh(inversions_file, inversions);

    // Size the window from the longest chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || $isunknown(inversions[chain]) || lengths[chain] == 0) begin
        $fatal(1, "scan top: FAIL, no expected length for chain %0d in %s", chain, lengths_file);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    window = longest + SLACK_CYCLES;
    sent = new[window];
    seen = new[window];
    $display("scan top: longest chain %0d flops, shifting %0d random bits into each of %0d chains", longest, window, CHAINS);

    // Shift random bits and record scan_out before each new bit
    for (int cycle = 0; cycle < window; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      scan_in = {$urandom, $urandom};
      sent[cycle] = scan_in;
      if (cycle % 500 == 0) $display("scan top: cycle %0d of %0d", cycle, window);
    end

    // Compare each chain with its traced length and polarity
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = lengths[chain];
      automatic bit invert = inversions[chain][0];
      automatic int wrong = 0;
      automatic int first = -1;
      for (int cycle = length; cycle < window; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ invert)) begin
          wrong++;
          if (first < 0) first = cycle;
        end
      end
      if (wrong) begin
        $error("scan top: chain %0d expected %0d flops, %s, but %0d bits differ from cycle %0d on, %s",
               chain, length, invert ? "inverted" : "not inverted", wrong, first, measure(chain));
        failures++;
      end else begin
        $display("scan top: chain %0d passes %0d bits through %0d flops, %s", chain, window - length, length,
                 invert ? "inverted" : "not inverted");
      end
    end

    if (failures) begin
      $fatal(1, "scan top: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $display("scan top: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
