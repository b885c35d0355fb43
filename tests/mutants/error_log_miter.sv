// Error log and its banks against mutant 109

module error_log_miter (
  input  logic         clock,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [7:0]   rec_valid,
  input  logic [263:0] rec_bits,
  input  logic         swap,
  input  logic         read_start,
  input  logic [7:0]   read_addr
);

  typedef struct packed {
    logic            active_bank;
    logic [8:0]      active_count;
    logic [8:0]      ready_count;
    logic [7:0]      rdaddr;
    logic [63:0]     rdata;
    logic [3:0]      drop_inc;
    logic            full_event;
    logic [1:0]      bank_ce;
    logic [1:0][7:0] bank_addr;
    logic [63:0]     bank_wdata;
    logic [1:0][63:0] bank_rdata;
  } outputs_t;

  outputs_t   original;
  outputs_t   mutant;
  logic [1:0] original_we;
  logic [1:0] mutant_we;

  rdp_error_log u_original (
    .clock, .rst_n, .test_enable, .rec_valid, .rec_bits, .swap, .read_start, .read_addr,
    .active_bank  (original.active_bank),
    .active_count (original.active_count),
    .ready_count  (original.ready_count),
    .rdaddr       (original.rdaddr),
    .rdata        (original.rdata),
    .drop_inc     (original.drop_inc),
    .full_event   (original.full_event),
    .bank_ce      (original.bank_ce),
    .bank_we      (original_we),
    .bank_addr    (original.bank_addr),
    .bank_wdata   (original.bank_wdata),
    .bank_rdata   (original.bank_rdata)
  );

  mutant_rdp_error_log u_mutant (
    .clock, .rst_n, .test_enable, .rec_valid, .rec_bits, .swap, .read_start, .read_addr,
    .active_bank  (mutant.active_bank),
    .active_count (mutant.active_count),
    .ready_count  (mutant.ready_count),
    .rdaddr       (mutant.rdaddr),
    .rdata        (mutant.rdata),
    .drop_inc     (mutant.drop_inc),
    .full_event   (mutant.full_event),
    .bank_ce      (mutant.bank_ce),
    .bank_we      (mutant_we),
    .bank_addr    (mutant.bank_addr),
    .bank_wdata   (mutant.bank_wdata),
    .bank_rdata   (mutant.bank_rdata)
  );

  // Connect both banks of each copy as the top does
  for (genvar b = 0; b < 2; b++) begin : g_bank
    rdp_log_ram u_original_bank (
      .clk          (clock),
      .chip_enable  (original.bank_ce[b]),
      .write_enable (original_we[b]),
      .address      (original.bank_addr[b]),
      .write_data   (original.bank_wdata),
      .read_data    (original.bank_rdata[b])
    );

    mutant_rdp_log_ram u_mutant_bank (
      .clk          (clock),
      .chip_enable  (mutant.bank_ce[b]),
      .write_enable (mutant_we[b]),
      .address      (mutant.bank_addr[b]),
      .write_data   (mutant.bank_wdata),
      .read_data    (mutant.bank_rdata[b])
    );
  end

  // Hold the test enable low
  always_comb assume (!test_enable);

  // Start with the clock low, so that every gate's latch takes its enable before the first edge
  assume_at_start u_clock_low (
    .condition (!clock)
  );

  // Gather the state of each copy
  `define SCALARS(copy) {copy.time_count, copy.last_served, copy.write_valid, copy.write_data, copy.full_event, \
    copy.active_bank, copy.ready_count, copy.active_count, copy.drop_inc, copy.read_pending, copy.read_capture, \
    copy.rdaddr, copy.read_bank, copy.rdata}
  `define PER_FIFO(copy, p) {copy.g_fifo[p].u_fifo.entry[0], copy.g_fifo[p].u_fifo.entry[1], \
    copy.g_fifo[p].u_fifo.entry[2], copy.g_fifo[p].u_fifo.entry[3], copy.g_fifo[p].u_fifo.write_ptr, \
    copy.g_fifo[p].u_fifo.read_ptr, copy.g_fifo[p].u_fifo.level}
  `define PER_BANK(bank) {bank.u_macro.rd_q}

  localparam int SCALAR_BITS = $bits(`SCALARS(u_original));
  localparam int FIFO_BITS = $bits(`PER_FIFO(u_original, 0));
  localparam int LOG_BITS = SCALAR_BITS + 8 * FIFO_BITS;

  logic [LOG_BITS-1:0] log_original;
  logic [LOG_BITS-1:0] log_mutant;
  logic [2*256*64+2*64-1:0] banks_original;
  logic [2*256*64+2*64-1:0] banks_mutant;

  assign log_original[SCALAR_BITS-1:0] = `SCALARS(u_original);
  assign log_mutant[SCALAR_BITS-1:0] = `SCALARS(u_mutant);

  for (genvar p = 0; p < 8; p++) begin : g_fifo
    localparam int BASE = SCALAR_BITS + p * FIFO_BITS;
    assign log_original[BASE+:FIFO_BITS] = `PER_FIFO(u_original, p);
    assign log_mutant[BASE+:FIFO_BITS] = `PER_FIFO(u_mutant, p);
  end

  assign banks_original[2*64-1:0] = {g_bank[1].u_original_bank.u_macro.rd_q, g_bank[0].u_original_bank.u_macro.rd_q};
  assign banks_mutant[2*64-1:0] = {g_bank[1].u_mutant_bank.u_macro.rd_q, g_bank[0].u_mutant_bank.u_macro.rd_q};

  for (genvar a = 0; a < 256; a++) begin : g_word
    localparam int BASE = 2 * 64 + a * 2 * 64;
    assign banks_original[BASE+:2*64] = {g_bank[1].u_original_bank.u_macro.mem[a],
                                         g_bank[0].u_original_bank.u_macro.mem[a]};
    assign banks_mutant[BASE+:2*64] = {g_bank[1].u_mutant_bank.u_macro.mem[a],
                                       g_bank[0].u_mutant_bank.u_macro.mem[a]};
  end

  // Start both copies in the same state and keep it equal
  assume_at_start u_same_state (
    .condition (log_original == log_mutant && banks_original == banks_mutant)
  );

  always_comb assert (log_original == log_mutant);
  always_comb assert (banks_original == banks_mutant);

  // Give both banks the same operations
  // A bank ignores its write enable while its chip enable is low, so only a write enable under the chip enable counts.
  always_comb assert ((original.bank_ce & original_we) == (mutant.bank_ce & mutant_we));

  // Compare every output but the write enables
  always_comb assert (original == mutant);

endmodule
