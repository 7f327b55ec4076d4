// ----------------------------------------------------------------------------
// control_empty.sv  Empty-row launch of the tile control without store_valid
// ----------------------------------------------------------------------------

module control_empty_check (
  input logic clk,
  input logic rst_n,
  input logic in_drop,
  input logic in_empty,
  input logic store_valid,
  input logic launch_empty,
  input logic launch_empty_changed
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A row is abandoned only once its last stored element has been granted,
  // and ST_DROP and ST_EMPTY store nothing, so the store buffer is empty in
  // both states. Where the changed term equals the original in every
  // reachable state, the changed control goes through the same states and
  // drives the same outputs. The first assertion makes the second one
  // inductive.
  always_comb begin
    if (reset_seen) begin
      assert (!(in_drop || in_empty) || !store_valid);
      assert (launch_empty == launch_empty_changed);
    end
  end

endmodule

// The fault run checks a change that does alter the control (the state
// compare stuck at 1), so the proof must fail there.
bind tile_control control_empty_check u_empty_check (
  .clk                  (clk),
  .rst_n                (rst_n),
  .in_drop              (state == ST_DROP),
  .in_empty             (state == ST_EMPTY),
  .store_valid          (store_valid),
  .launch_empty         (launch_empty),
`ifdef FAULT
  .launch_empty_changed (1'b1 && launch_ok && !store_valid)
`else
  .launch_empty_changed ((state == ST_EMPTY) && launch_ok && !1'b0)
`endif
);
