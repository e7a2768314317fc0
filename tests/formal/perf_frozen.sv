// Frozen counter view property

module sru_perf_frozen_check #(
  parameter COUNTERS = 7
) (
  input  wire                   clk,
  input  wire                   pclk,
  input  wire                   apb_reset,
  input  wire                   perf_write,
  input  wire                   perf_frozen,
  input  wire                   scan_en,
  input  wire                   snapshot_capture,
  input  wire                   snapshot_copy,
  input  wire [1:0]             freeze_settle,
  input  wire [4*COUNTERS-1:0]  increment_in,
  input  wire [32*COUNTERS-1:0] counter_value,
  input  wire [COUNTERS-1:0]    carry_pending,
  input  wire                   snap_frozen,
  input  wire [32*COUNTERS-1:0] snap_counts,
  input  wire                   status_frozen,
  input  wire [32*COUNTERS-1:0] view_counts
);

  // Keep the snapshot gate in functional mode
  // scan_en opens the gate on every clk edge and is 1 only in scan test.
  always @* begin
    functional_mode: assume (!scan_en);
  end

  // Count the first clk edges
  // The settle register means stopped counters only once it has been
  // loaded twice, since the start state is free.
  reg [1:0] clk_edges = 2'd0;

  always @(posedge clk)
    if (clk_edges != 2'd2)
      clk_edges <= clk_edges + 2'd1;

  // Record every snapshot capture
  // snapshot_known stays 0 until a capture made after the first two clk
  // edges, because the snapshot has no reset and the settle register
  // starts with any value.
  reg                   snapshot_known = 1'b0;
  reg                   snapshot_settled;
  reg [32*COUNTERS-1:0] snapshot_values;

  always @(posedge clk)
    if (snapshot_capture) begin
      snapshot_known <= (clk_edges == 2'd2);
      snapshot_settled <= freeze_settle[1];
      snapshot_values <= counter_value;
    end

  // Carry the record to the APB view with each copy
  reg                   view_known = 1'b0;
  reg                   view_settled;
  reg [32*COUNTERS-1:0] view_values;

  always @(posedge pclk)
    if (apb_reset) begin
      view_known <= 1'b1;
      view_settled <= 1'b0;
      view_values <= {32*COUNTERS{1'b0}};
    end else if (snapshot_copy) begin
      view_known <= snapshot_known;
      view_settled <= snapshot_settled;
      view_values <= snapshot_values;
    end

  // Check in every solver step
  // The checks are not tied to an edge, so that induction still closes
  // while both free clocks stand still.
  always @* begin
    if (clk_edges != 2'd0 && freeze_settle[0])
      freeze_no_increment: assert (increment_in == {4*COUNTERS{1'b0}});
    if (clk_edges != 2'd0 && freeze_settle[1])
      settle_order: assert (freeze_settle[0]);
    if (clk_edges == 2'd2 && freeze_settle[1])
      settled_no_carry: assert (carry_pending == {COUNTERS{1'b0}});
    if (view_known && status_frozen)
      frozen_view_settled: assert (view_settled);
    if (view_known)
      view_from_snapshot: assert (view_counts == view_values);
    if (snapshot_known)
      snapshot_match: assert (snap_frozen == snapshot_settled && snap_counts == snapshot_values);
  end

`ifdef PERF_FROZEN_COVER
  // Reach PERF_FROZEN after a write in the trace
  reg written = 1'b0;

  always @(posedge pclk)
    if (perf_write && !apb_reset)
      written <= 1'b1;

  always @* begin
    frozen_view: cover (view_known && status_frozen && snapshot_known && view_values != {32*COUNTERS{1'b0}});
    frozen_after_write: cover (written && perf_frozen && view_known && snapshot_known);
  end
`endif

endmodule

bind sru_config_link sru_perf_frozen_check #(.COUNTERS(COUNTERS)) perf_frozen_check (
  .clk              (clk),
  .pclk             (pclk),
  .apb_reset        (apb_reset),
  .perf_write       (perf_write),
  .perf_frozen      (perf_frozen),
  .scan_en          (scan_en),
  .snapshot_capture (snapshot_capture),
  .snapshot_copy    (snapshot_copy),
  .freeze_settle    (freeze_settle),
  .increment_in     (increment_in),
  .counter_value    (counter_value),
  .carry_pending    (carry_pending),
  .snap_frozen      (snap_frozen),
  .snap_counts      (snap_counts),
  .status_frozen    (status_frozen),
  .view_counts      ({count_stall, count_replay_credit, count_replay_coll, count_replay_arb,
                      count_bank_busy, count_ids, count_cycles})
);
