// ----------------------------------------------------------------------------
// way_stop.sv  Fetch stop of a merge way without present_end
// ----------------------------------------------------------------------------

module way_stop_check (
  input logic clk,
  input logic rst_n,
  input logic fetch_active,
  input logic fetch_job_valid,
  input logic fetch_on_leaf,
  input logic leaf_valid,
  input logic leaf_ended,
  input logic stop,
  input logic stop_fetch,
  input logic stop_fetch_changed
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A running fetch always has its job queue entry valid. A leaf is marked
  // ended only on the edge that stops its own fetch, or while the fetch
  // serves the other entry, so a leaf that the fetch is on is live, and with
  // stop asserted present_end is asserted too. Where the changed term equals
  // the original in every reachable state, the changed way goes through the
  // same states and drives the same outputs. The first three assertions make
  // the last one inductive.
  always_comb begin
    if (reset_seen) begin
      assert (!fetch_active || fetch_job_valid);
      assert (!leaf_ended || leaf_valid);
      assert (!fetch_on_leaf || !leaf_ended);
      assert (stop_fetch == stop_fetch_changed);
    end
  end

  // Reach
  always_comb begin
    if (reset_seen) begin
      cover (stop && fetch_on_leaf);
    end
  end

endmodule

// The fault run checks a change that does alter the way (fetch_on_leaf
// stuck at 1), so the proof must fail there.
bind tile_way way_stop_check u_stop_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .fetch_active       (fetch_active),
  .fetch_job_valid    (queue_valid[fetch_slot]),
  .fetch_on_leaf      (fetch_on_leaf),
  .leaf_valid         (leaf_valid),
  .leaf_ended         (leaf_ended),
  .stop               (stop),
  .stop_fetch         (stop_fetch),
`ifdef FAULT
  .stop_fetch_changed ((present_end && stop && 1'b1)
                    || (cut_valid && fetch_active && (queue_id[fetch_slot] == cut_id)))
`else
  .stop_fetch_changed ((1'b1 && stop && fetch_on_leaf)
                    || (cut_valid && fetch_active && (queue_id[fetch_slot] == cut_id)))
`endif
);
