// Counter clear and freeze properties

module sru_perf_clear_check #(
  parameter COUNTERS = 7
) (
  input  wire                   clk,
  input  wire                   pclk,
  input  wire                   apb_reset,
  input  wire                   counter_clear,
  input  wire                   cfg_freeze,
  input  wire [4*COUNTERS-1:0]  increment_in,
  input  wire [32*COUNTERS-1:0] counter_value,
  input  wire [COUNTERS-1:0]    carry_pending
);

  wire counters_zero = (counter_value == {32*COUNTERS{1'b0}}) & (carry_pending == {COUNTERS{1'b0}});

  // Follow the clear and the freeze after it
  // frozen_clear is 1 when a clear came in an earlier cycle and cfg_freeze
  // has been 1 in every cycle from that clear up to the previous one.
  reg cleared = 1'b0;
  reg frozen_clear = 1'b0;
  reg thawed = 1'b0;

  always @(posedge clk) begin
    cleared <= counter_clear;
    frozen_clear <= (counter_clear | frozen_clear) & cfg_freeze;
    thawed <= frozen_clear;
  end

  // Check the counters in every solver step
  // The checks are not tied to clk edges, so that induction still closes
  // while the free clocks stand still.
  always @* begin
    if (cleared)
      clear_zero: assert (counters_zero);
    if (frozen_clear)
      frozen_zero: assert (counters_zero);
    if (thawed)
      thaw_zero: assert (counters_zero);
    if (frozen_clear)
      frozen_no_increment: assert (increment_in == {4*COUNTERS{1'b0}});
  end

`ifdef PERF_CLEAR_COVER
  // Find a low half that wraps at the next edge
  reg wrap_now;
  integer index;

  always @* begin
    wrap_now = 1'b0;
    for (index = 0; index < COUNTERS; index = index + 1)
      if (counter_value[32*index +: 16] == 16'hFFFF && increment_in[4*index +: 4] != 4'd0)
        wrap_now = 1'b1;
  end

  // Start in an APB reset that drains the configuration handshake
  // The reset must take one pclk edge, then three clk edges empty the core
  // side and two pclk edges empty the acknowledge synchronizer. A preset_n
  // of the minimum 4 pclk cycles covers this, since clk runs 10 times faster.
  // Any later clear then comes from a transfer in the trace, not from the
  // free start state.
  reg       preset_seen = 1'b0;
  reg [1:0] drain_clk_edges = 2'd0;
  reg [1:0] drain_pclk_edges = 2'd0;

  always @(posedge pclk) begin
    preset_seen <= 1'b1;
    if (drain_clk_edges == 2'd3 && drain_pclk_edges != 2'd2)
      drain_pclk_edges <= drain_pclk_edges + 2'd1;
  end

  always @(posedge clk)
    if (preset_seen && drain_clk_edges != 2'd3)
      drain_clk_edges <= drain_clk_edges + 2'd1;

  wire drained = (drain_pclk_edges == 2'd2);

  // Release the reset once and keep it released
  always @* begin
    preset_once: assume (apb_reset == !drained);
  end

  // Follow a clear made after the drain through its freeze
  reg drained_frozen = 1'b0;
  reg drained_thawed = 1'b0;
  reg drained_thawed_before = 1'b0;

  always @(posedge clk) begin
    drained_frozen <= (counter_clear & drained | drained_frozen) & cfg_freeze;
    drained_thawed <= drained_frozen;
    drained_thawed_before <= drained_thawed;
  end

  // Reach the wrap cases and the first count after a thaw
  reg freeze_before = 1'b0;

  always @(posedge clk)
    freeze_before <= cfg_freeze;

  wire freeze_rise = counter_clear & cfg_freeze & !freeze_before;

  always @* begin
    clear_after_wrap: cover (drained && freeze_rise && carry_pending != {COUNTERS{1'b0}});
    clear_at_wrap: cover (drained && freeze_rise && wrap_now);
    count_after_thaw: cover (drained_thawed_before && !drained_thawed && counter_value != {32*COUNTERS{1'b0}});
  end
`endif

endmodule

bind sru_config_link sru_perf_clear_check #(.COUNTERS(COUNTERS)) perf_clear_check (
  .clk           (clk),
  .pclk          (pclk),
  .apb_reset     (apb_reset),
  .counter_clear (counter_clear),
  .cfg_freeze    (cfg_freeze),
  .increment_in  (increment_in),
  .counter_value (counter_value),
  .carry_pending (carry_pending)
);
