// Unknowns on control outputs after reset

`timescale 1ns/10ps

module xprop_tb;

  localparam real CORE_HALF_NS = 2.5;
  localparam real APB_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 300;
  localparam int OUTPUTS = 10;

  logic          core_clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          apb_rst_n = 1'b0;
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
  wire  [36:0]   scan_out;

  // Run the clocks apart, as they are asynchronous
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  initial begin
    #3.37;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // Hold the controls idle and leave every data input unknown
  rdp_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tsv_lane         ({2224{1'bx}}),
    .cmd_valid        (8'h00),
    .cmd_sid          ({16{1'bx}}),
    .cmd_ready        (cmd_ready),
    .phy_valid        (phy_valid),
    .phy_data         (phy_data),
    .phy_poison       (phy_poison),
    .phy_severity     (phy_severity),
    .phy_parity_error (phy_parity_error),
    .phy_missing      (phy_missing),
    .fuse_request     (fuse_request),
    .fuse_valid       (1'b0),
    .fuse_addr        (3'bxxx),
    .fuse_map         ({54{1'bx}}),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'bx),
    .apb_paddr        ({12{1'bx}}),
    .apb_pwdata       ({32{1'bx}}),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq_error        (irq_error),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ({37{1'bx}}),
    .scan_out         (scan_out)
  );

  string names [OUTPUTS] = '{"cmd_ready", "phy_valid", "phy_poison", "phy_missing", "phy_parity_error",
                             "fuse_request", "apb_pready", "apb_pslverr", "irq_error", "scan_out"};
  int first_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(cmd_ready);
      1: return $isunknown(phy_valid);
      2: return $isunknown(phy_poison);
      3: return $isunknown(phy_missing);
      4: return $isunknown(phy_parity_error);
      5: return $isunknown(fuse_request);
      6: return $isunknown(apb_pready);
      7: return $isunknown(apb_pslverr);
      8: return $isunknown(irq_error);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  initial begin
    int failures;
    string label;
    if (!$value$plusargs("label=%s", label)) label = "design";

    // Assert both resets with the clocks running
    $display("xprop %s: both resets asserted for %0d core cycles", label, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    $display("xprop %s: resets released at %0.1f ns, settling for %0d core cycles", label, $realtime, SETTLE_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // Sample every control output once a core cycle
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(index)) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end
    end

    // Report each output
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index]) begin
        $error("xprop %s: %s is unknown in %0d of %0d cycles, first in cycle %0d after settling", label, names[index],
               unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        failures++;
      end else begin
        $display("xprop %s: %s known in all %0d cycles", label, names[index], CHECK_CYCLES);
      end
    end
    if (failures) $fatal(1, "xprop %s: FAIL, %0d of %0d control outputs unknown after reset", label, failures, OUTPUTS);
    $display("xprop %s: PASS, %0d control outputs known after reset", label, OUTPUTS);
    $finish;
  end

endmodule
