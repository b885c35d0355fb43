// Reorder control against mutant 25

module reorder_ctrl_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_sid,
  input  logic [6:0]  rl,
  input  logic [31:0] sid_latency,
  input  logic        burst_valid,
  input  logic [1:0]  burst_sid,
  input  logic [1:0]  burst_severity,
  input  logic [7:0]  burst_group_fail
);

  localparam int ROB_DEPTH = 64;

  typedef struct packed {
    logic        write_enable;
    logic [5:0]  write_slot;
    logic        read_enable;
    logic [5:0]  read_slot;
    logic        release_valid;
    logic        release_missing;
    logic        release_poison;
    logic [1:0]  release_severity;
    logic        release_parity_error;
    logic        busy;
    logic        rec_valid;
    logic [44:0] rec_data;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  rdp_reorder_ctrl #(
    .ROB_DEPTH (ROB_DEPTH)
  ) u_original (
    .clk, .rst_n, .scan_en, .cmd_valid, .cmd_sid, .rl, .sid_latency,
    .burst_valid, .burst_sid, .burst_severity, .burst_group_fail,
    .write_enable         (original.write_enable),
    .write_slot           (original.write_slot),
    .read_enable          (original.read_enable),
    .read_slot            (original.read_slot),
    .release_valid        (original.release_valid),
    .release_missing      (original.release_missing),
    .release_poison       (original.release_poison),
    .release_severity     (original.release_severity),
    .release_parity_error (original.release_parity_error),
    .busy                 (original.busy),
    .rec_valid            (original.rec_valid),
    .rec_data             (original.rec_data)
  );

  mutant_rdp_reorder_ctrl #(
    .ROB_DEPTH (ROB_DEPTH)
  ) u_mutant (
    .clk, .rst_n, .scan_en, .cmd_valid, .cmd_sid, .rl, .sid_latency,
    .burst_valid, .burst_sid, .burst_severity, .burst_group_fail,
    .write_enable         (mutant.write_enable),
    .write_slot           (mutant.write_slot),
    .read_enable          (mutant.read_enable),
    .read_slot            (mutant.read_slot),
    .release_valid        (mutant.release_valid),
    .release_missing      (mutant.release_missing),
    .release_poison       (mutant.release_poison),
    .release_severity     (mutant.release_severity),
    .release_parity_error (mutant.release_parity_error),
    .busy                 (mutant.busy),
    .rec_valid            (mutant.rec_valid),
    .rec_data             (mutant.rec_data)
  );

  // Hold the scan enable low and start with the clock low
  always_comb assume (!scan_en);

  // Start with the clock low, so that every gate's latch takes its enable before the first edge
  assume_at_start u_clock_low (
    .condition (!clk)
  );

  // Note the first reset edge
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  // Gather the state of each copy
  `define SCALARS(copy) {copy.cycle_count, copy.alloc_slot, copy.release_slot, copy.occupancy, copy.busy, \
    copy.release_valid, copy.release_missing, copy.release_poison, copy.release_severity, \
    copy.release_parity_error, copy.slot_parity_error, copy.slot_poison, copy.w_valid, copy.w_slot, copy.w_sid, \
    copy.w_severity, copy.w_group_fail, copy.w_expected, copy.w_issue_time, copy.w_late, copy.w_unexpected, \
    copy.rec_valid, copy.rec_fields, copy.u_release_timer.line, copy.u_sid_queues.queued, \
    copy.u_sid_queues.count_pending}
  `define PER_SID(copy, s) {copy.expected_time[s], copy.u_sid_queues.head[s], copy.u_sid_queues.tail[s], \
    copy.u_sid_queues.missing_count[s]}
  `define PER_SLOT(copy, i) {copy.issue_time[i], copy.slot_severity[i], copy.u_sid_queues.link[i]}

  localparam int SCALAR_BITS = $bits(`SCALARS(u_original));
  localparam int SID_BITS = $bits(`PER_SID(u_original, 0));
  localparam int SLOT_BITS = $bits(`PER_SLOT(u_original, 0));
  localparam int STATE_BITS = SCALAR_BITS + 4 * SID_BITS + ROB_DEPTH * SLOT_BITS;

  logic [STATE_BITS-1:0] state_original;
  logic [STATE_BITS-1:0] state_mutant;

  assign state_original[SCALAR_BITS-1:0] = `SCALARS(u_original);
  assign state_mutant[SCALAR_BITS-1:0] = `SCALARS(u_mutant);

  for (genvar s = 0; s < 4; s++) begin : g_sid
    localparam int BASE = SCALAR_BITS + s * SID_BITS;
    assign state_original[BASE+:SID_BITS] = `PER_SID(u_original, s);
    assign state_mutant[BASE+:SID_BITS] = `PER_SID(u_mutant, s);
  end

  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_slot
    localparam int BASE = SCALAR_BITS + 4 * SID_BITS + i * SLOT_BITS;
    assign state_original[BASE+:SLOT_BITS] = `PER_SLOT(u_original, i);
    assign state_mutant[BASE+:SLOT_BITS] = `PER_SLOT(u_mutant, i);
  end

  // Start both copies in the same state and keep all but the flags equal
  assume_at_start u_same_state (
    .condition (state_original == state_mutant && u_original.filled == u_mutant.filled)
  );

  always_comb assert (state_original == state_mutant);

  // Keep the slot window consistent after a reset
  logic [6:0] occupancy;
  logic [5:0] release_slot;

  assign occupancy = u_original.occupancy;
  assign release_slot = u_original.release_slot;

  always_comb begin
    if (reset_done) begin
      assert (occupancy <= 7'(ROB_DEPTH));
      assert (u_original.alloc_slot == release_slot + occupancy[5:0]);
      assert (7'($countones(u_original.u_release_timer.line)) <= occupancy);
    end else begin
      assert (u_original.filled == u_mutant.filled);
    end
  end

  // Match the flags of every slot between its allocation and its release
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_window
    logic [5:0] distance;

    assign distance = 6'(i) - release_slot;

    always_comb begin
      if (reset_done && 7'(distance) < occupancy) begin
        assert (u_original.filled[i] == u_mutant.filled[i]);
      end
    end
  end

  // Compare every output
  always_comb assert (original == mutant);

endmodule
