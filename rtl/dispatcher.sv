// ----------------------------------------------------------------------------
// dispatcher.sv  A-row lookahead, tile steering and prefetch probes
// ----------------------------------------------------------------------------

module dispatcher
  import spgemm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // A link
  input  logic                                a_valid,
  output logic                                a_ready,
  input  logic [ELEM_BITS-1:0]                a_data,
  input  logic                                a_last,
  output logic                                a_accept,

  // Admission
  input  logic                                clearing,
  input  logic                                hold,

  // Prefetch probes
  output logic                                probe_valid,
  output logic [LINE_BITS-1:0]                probe_line,

  // Tiles
  output logic [TILES-1:0]                    dsp_valid,
  output logic [TILES-1:0][ELEM_BITS-1:0]     dsp_data,
  output logic [TILES-1:0]                    dsp_last,
  input  logic [TILES-1:0]                    dsp_credit,
  input  logic [TILES-1:0]                    dsp_row_credit,
  input  logic [TILES-1:0]                    dsp_multi_done,

  output logic                                idle
);

  localparam int DEPTH      = 16;
  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int GROUP_SIZE = TILES / GROUPS;
  localparam int W          = MERGE_WAYS;

  // --------------------------------------------------------------------------
  // Lookahead
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0]              write_ptr;
  logic [PTR_BITS-1:0]              read_ptr;
  logic [PTR_BITS:0]                count;
  logic [DEPTH-1:0]                 entry_clk;
  logic [DEPTH-1:0][ELEM_BITS-1:0]  look_data;
  logic [DEPTH-1:0]                 look_last;
  logic                             push;
  logic                             pop;

  assign push = a_valid && a_ready;
  assign a_accept = push;

  for (genvar i = 0; i < DEPTH; i++) begin : g_look
    logic [ELEM_BITS-1:0] data;
    logic                 last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= a_data;
      last <= a_last;
    end

    assign look_data[i] = data;
    assign look_last[i] = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  // Admission
  // a_ready ignores this cycle's pop to keep the A input path short. The
  // banks show clearing from the first cycle after reset.
  logic a_ready_next;

  assign a_ready_next = !clearing && !hold && count + (PTR_BITS+1)'(push) < (PTR_BITS+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ready <= 1'b0;
    end else begin
      a_ready <= a_ready_next;
    end
  end

  // Prefetch probe for the first segment of each non-empty B row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= push && a_data[15:0] != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      probe_line <= {a_data[47:32], 14'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Row length seen from the head
  // --------------------------------------------------------------------------

  logic [2*DEPTH-1:0] last_twice;
  logic [DEPTH-1:0]   last_from_head;
  logic [W-1:0]       present;
  logic               end_seen;
  logic               row_long;
  logic               row_known;

  assign last_twice = {look_last, look_last};
  assign last_from_head = last_twice[{1'b0, read_ptr} +: DEPTH];

  for (genvar j = 0; j < W; j++) begin : g_present
    assign present[j] = count > (PTR_BITS+1)'(j);
  end

  assign end_seen = |(last_from_head[W-1:0] & present);
  assign row_long = !end_seen && count >= (PTR_BITS+1)'(W);
  assign row_known = end_seen || row_long;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  localparam int CREDIT_BITS = $clog2(DSP_CREDITS + 1);

  logic [TILES-1:0][CREDIT_BITS-1:0] elem_credit;
  logic [TILES-1:0][1:0]             row_credit;
  logic [TILES-1:0]                  has_elem_credit;
  logic [TILES-1:0]                  has_row_credit;
  logic [TILES-1:0]                  credits_home;
  logic [TILES-1:0]                  start_onehot;
  logic [TILES-1:0]                  pop_onehot;

  for (genvar t = 0; t < TILES; t++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        elem_credit[t] <= CREDIT_BITS'(DSP_CREDITS);
        row_credit[t] <= 2'd1;
      end else begin
        elem_credit[t] <= elem_credit[t] + CREDIT_BITS'(dsp_credit[t]) - CREDIT_BITS'(pop_onehot[t]);
        row_credit[t] <= row_credit[t] + 2'(dsp_row_credit[t]) - 2'(start_onehot[t]);
      end
    end

    assign has_elem_credit[t] = elem_credit[t] != '0;
    assign has_row_credit[t] = row_credit[t] != '0;
    assign credits_home[t] = elem_credit[t] == CREDIT_BITS'(DSP_CREDITS) && row_credit[t] == 2'd1;
  end

  // --------------------------------------------------------------------------
  // Regions per group
  // --------------------------------------------------------------------------
  // held counts the multi-pass rows sent to a group that have not yet
  // released their region. While a group holds none, a pulse from its first
  // tile belongs to the run that announces the group's region count (one
  // pulse per region, after reset and after each region size change).
  // Pulses that would take held below zero can only come from a run that
  // overlaps the first long row after a size change, and are dropped.

  logic [GROUPS-1:0][2:0] held;
  logic [GROUPS-1:0][2:0] regions;
  logic [GROUPS-1:0]      multi_start;
  logic [GROUPS-1:0][2:0] release_sum;
  logic [GROUPS-1:0]      announce;
  logic [GROUPS-1:0]      announce_last;
  logic [GROUPS-1:0]      group_open;

  for (genvar g = 0; g < GROUPS; g++) begin : g_regions
    always_comb begin
      release_sum[g] = '0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        release_sum[g] = release_sum[g] + {2'd0, dsp_multi_done[g*GROUP_SIZE+k]};
      end
    end

    assign announce[g] = held[g] == 3'd0 && dsp_multi_done[g*GROUP_SIZE];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[g] <= '0;
        regions[g] <= 3'd1;
        announce_last[g] <= 1'b0;
      end else begin
        announce_last[g] <= announce[g];
        if (announce[g]) begin
          regions[g] <= announce_last[g] ? regions[g] + 3'd1 : 3'd1;
        end
        if (held[g] == 3'd0 || release_sum[g] > held[g]) begin
          held[g] <= {2'd0, multi_start[g]};
        end else begin
          held[g] <= held[g] + {2'd0, multi_start[g]} - release_sum[g];
        end
      end
    end

    assign group_open[g] = held[g] < regions[g];
  end

  // --------------------------------------------------------------------------
  // Tile picks
  // --------------------------------------------------------------------------
  // Picks are registered. A row start and the next one are at least two
  // cycles apart (the row has at least one element), so a registered pick
  // always reflects the credit taken by the previous start.

  logic [TILES-1:0] short_pick;
  logic [TILES-1:0] short_taken;

  round_robin #(
    .WIDTH(TILES)
  ) u_short_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (has_row_credit),
    .granted (short_taken),
    .pick    (short_pick)
  );

  // Group with the fewest multi-pass rows among groups with a free tile
  logic [GROUPS-1:0]                  group_free;
  logic [GROUPS-1:0][GROUP_SIZE-1:0]  group_pick;
  logic [GROUPS-1:0][GROUP_SIZE-1:0]  group_taken;
  logic [GROUPS-1:0][3:0]             group_key;
  logic [GROUPS-1:0]                  group_best;
  logic [GROUP_BITS-1:0]              best_group;
  logic [TILES-1:0]                   long_pick;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_pick
    assign group_free[g] = |has_row_credit[g*GROUP_SIZE +: GROUP_SIZE];
    assign group_key[g] = {!(group_free[g] && group_open[g]), held[g]};

    round_robin #(
      .WIDTH(GROUP_SIZE)
    ) u_tile_pick (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (has_row_credit[g*GROUP_SIZE +: GROUP_SIZE]),
      .granted (group_taken[g]),
      .pick    (group_pick[g])
    );
  end

  // All pairs are compared at once to keep this path short. Ties go round
  // robin, starting after the group of the last long row.
  logic [GROUP_BITS-1:0] tie_first;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_best[g] = 1'b1;
      for (int h = 0; h < GROUPS; h++) begin
        if (h != g) begin
          logic [GROUP_BITS-1:0] rank_g;
          logic [GROUP_BITS-1:0] rank_h;
          rank_g = GROUP_BITS'(g) - tie_first;
          rank_h = GROUP_BITS'(h) - tie_first;
          if (group_key[h] < group_key[g] || (group_key[h] == group_key[g] && rank_h < rank_g)) begin
            group_best[g] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    best_group = '0;
    long_pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_best[g]) begin
        best_group = GROUP_BITS'(g);
        long_pick[g*GROUP_SIZE +: GROUP_SIZE] = group_pick[g];
      end
    end
  end

  logic                   short_ready;
  logic [TILES-1:0]       short_tile;
  logic                   long_ready;
  logic [TILES-1:0]       long_tile;
  logic [GROUP_BITS-1:0]  long_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_ready <= 1'b0;
      short_tile <= '0;
      long_ready <= 1'b0;
      long_tile <= '0;
      long_group <= '0;
    end else begin
      short_ready <= |has_row_credit;
      short_tile <= short_pick;
      long_ready <= |(group_free & group_open);
      long_tile <= long_pick;
      long_group <= best_group;
    end
  end

  // --------------------------------------------------------------------------
  // Row start and element stream
  // --------------------------------------------------------------------------

  logic                  row_active;
  logic [TILES-1:0]      row_tile;
  logic                  start;
  logic                  start_long;
  logic [TILES-1:0]      target;
  logic [ELEM_BITS-1:0]  head_data;
  logic                  head_last;

  assign start = !row_active && row_known && (row_long ? long_ready : short_ready);
  assign start_long = start && row_long;
  assign target = row_long ? long_tile : short_tile;
  assign start_onehot = start ? target : '0;
  assign short_taken = (start && !row_long) ? short_tile : '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_taken
    assign multi_start[g] = start_long && long_group == GROUP_BITS'(g);
    assign group_taken[g] = multi_start[g] ? long_tile[g*GROUP_SIZE +: GROUP_SIZE] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_first <= '0;
    end else if (start_long) begin
      tie_first <= long_group + 1'b1;
    end
  end

  assign head_data = look_data[read_ptr];
  assign head_last = look_last[read_ptr];
  assign pop = row_active && count != '0 && |(row_tile & has_elem_credit);
  assign pop_onehot = pop ? row_tile : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_tile <= '0;
    end else if (start) begin
      row_active <= 1'b1;
      row_tile <= target;
    end else if (pop && head_last) begin
      row_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch pipeline
  // --------------------------------------------------------------------------
  // The first stage sits with the lookahead. The second is placed beside
  // each tile, so the broadcast has a full cycle to cross the spine.

  logic [TILES-1:0]      send_valid;
  logic [ELEM_BITS-1:0]  send_data;
  logic                  send_last;
  logic                  send_clk;
  logic [TILES-1:0]      tile_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= '0;
    end else begin
      send_valid <= pop_onehot;
    end
  end

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_data <= head_data;
    send_last <= head_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
    end else begin
      dsp_valid <= send_valid;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile_stage
    logic [ELEM_BITS-1:0] data;
    logic                 last;

    clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (send_valid[t]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[t])
    );

    always_ff @(posedge tile_clk[t]) begin
      data <= send_data;
      last <= send_last;
    end

    assign dsp_data[t] = data;
    assign dsp_last[t] = last;
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= count == '0 && !row_active && send_valid == '0 && dsp_valid == '0
              && !probe_valid && &credits_home;
    end
  end

  // Checks wait until a reset has reached this block, taken as rst_n low
  // for 16 cycles in a row (the specification's minimum is 40). From a
  // random start rst_n comes out of the reset pipeline and can be high, or
  // low for a cycle or two, before any reset (the tile's sign-off run S14,
  // gate-level workload from a random start).
`ifndef SYNTHESIS
  logic [4:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (!rst_n && reset_cycles == 5'd15) begin
      reset_seen <= 1'b1;
    end
  end

  // Credit counters never wrap
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int t = 0; t < TILES; t++) begin
        assert (!(dsp_credit[t] && !pop_onehot[t] && elem_credit[t] == CREDIT_BITS'(DSP_CREDITS)));
        assert (!(dsp_row_credit[t] && row_credit[t] == 2'd3));
      end
    end
  end
`endif

endmodule
