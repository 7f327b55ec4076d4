// ----------------------------------------------------------------------------
// way_drain.sv  Drain condition of a merge way without leaf_valid
// ----------------------------------------------------------------------------

module way_drain_check (
  input logic clk,
  input logic rst_n,
  input logic leaf_valid,
  input logic leaf_ended,
  input logic head_ready,
  input logic drain,
  input logic drain_changed
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // An ended leaf is still the valid head of the job queue, so leaf_valid
  // adds nothing to the drain condition once a reset has acted. Where the
  // changed term equals the original in every reachable state, the changed
  // way goes through the same states and drives the same outputs. The first
  // assertion is the invariant that makes the second one inductive.
  always_comb begin
    if (reset_seen) begin
      assert (!leaf_ended || leaf_valid);
      assert (drain == drain_changed);
    end
  end

  // Reach
  always_comb begin
    if (reset_seen) begin
      cover (drain);
    end
  end

endmodule

// The fault run checks a change that does alter the way (leaf_ended stuck
// at 1), so the proof must fail there.
bind tile_way way_drain_check u_drain_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .leaf_valid    (leaf_valid),
  .leaf_ended    (leaf_ended),
  .head_ready    (head_ready),
  .drain         (drain),
`ifdef FAULT
  .drain_changed (leaf_valid && 1'b1 && head_ready)
`else
  .drain_changed (1'b1 && leaf_ended && head_ready)
`endif
);
