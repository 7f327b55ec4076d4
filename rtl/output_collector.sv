// ----------------------------------------------------------------------------
// output_collector.sv  Group mergers and the four-lane C port
// ----------------------------------------------------------------------------

module output_collector
  import spgemm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  // Copies of rst_n for each group merger, in the same cycle
  input  logic [GROUPS-1:0]                   merger_rst_n,
  input  logic                                scan_en,

  // Tiles
  input  logic [TILES-1:0]                    out_valid,
  input  logic [TILES-1:0][ELEM_BITS-1:0]     out_data,
  input  logic [TILES-1:0]                    out_keep,
  input  logic [TILES-1:0]                    out_last,
  output logic [TILES-1:0]                    out_credit,

  // C link
  output logic                                c_valid,
  input  logic                                c_ready,
  output logic [GROUPS-1:0][ELEM_BITS-1:0]    c_data,
  output logic [GROUPS-1:0]                   c_keep,
  output logic [GROUPS-1:0]                   c_last,

  // Elements sent last cycle, for C_COUNT
  output logic [2:0]                          c_sent,

  output logic                                idle
);

  localparam int PORTS = TILES / GROUPS;

  logic [GROUPS-1:0]                 lane_valid;
  logic [GROUPS-1:0][ELEM_BITS+1:0]  lane_head;
  logic [GROUPS-1:0]                 lane_pop;
  logic [GROUPS-1:0]                 merger_idle;

  for (genvar g = 0; g < GROUPS; g++) begin : g_merger
    group_merger u_merger (
      .clk        (clk),
      .rst_n      (merger_rst_n[g]),
      .scan_en    (scan_en),
      .out_valid  (out_valid[g*PORTS +: PORTS]),
      .out_data   (out_data[g*PORTS +: PORTS]),
      .out_keep   (out_keep[g*PORTS +: PORTS]),
      .out_last   (out_last[g*PORTS +: PORTS]),
      .out_credit (out_credit[g*PORTS +: PORTS]),
      .lane_valid (lane_valid[g]),
      .lane_head  (lane_head[g]),
      .lane_pop   (lane_pop[g]),
      .idle       (merger_idle[g])
    );
  end

  // --------------------------------------------------------------------------
  // C port registers
  // --------------------------------------------------------------------------
  // Every lane advances on one handshake. A lane without a beat shows
  // c_keep and c_last low, and it is loaded only with the rest of the beat,
  // so a stalled beat never changes.
  //
  // Each lane has a skid register behind its port register. A lane pops its
  // merger whenever its skid register is empty, which depends on registers
  // only, so c_ready reaches no further than the load of the port and skid
  // registers (run P3: c_ready into the mergers' queue logic was the worst
  // setup path, -874 ps). An element popped while the beat stalls waits in
  // the skid register and enters the next beat ahead of the lane's head.

  logic              fire;
  logic              advance;
  logic [GROUPS-1:0] full;
  logic [GROUPS-1:0] full_next;
  logic [GROUPS-1:0] skid_full;
  logic [GROUPS-1:0] port_load;
  logic [GROUPS-1:0] skid_load;
  logic [GROUPS-1:0] lane_clk;
  logic [GROUPS-1:0] skid_clk;

  assign fire = c_valid && c_ready;
  assign advance = !c_valid || c_ready;

  for (genvar g = 0; g < GROUPS; g++) begin : g_port
    logic [ELEM_BITS-1:0] data;
    logic [ELEM_BITS+1:0] skid;

    assign lane_pop[g] = lane_valid[g] && !skid_full[g];
    assign port_load[g] = advance && (skid_full[g] || lane_pop[g]);
    assign skid_load[g] = lane_pop[g] && !advance;
    assign full_next[g] = advance ? (skid_full[g] || lane_pop[g]) : full[g];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (port_load[g]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[g])
    );

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[g]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[g])
    );

    always_ff @(posedge skid_clk[g]) begin
      skid <= lane_head[g];
    end

    always_ff @(posedge lane_clk[g]) begin
      data <= skid_full[g] ? skid[ELEM_BITS-1:0] : lane_head[g][ELEM_BITS-1:0];
    end

    assign c_data[g] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[g] <= 1'b0;
        skid_full[g] <= 1'b0;
        c_keep[g] <= 1'b0;
        c_last[g] <= 1'b0;
      end else begin
        full[g] <= full_next[g];
        skid_full[g] <= advance ? 1'b0 : (skid_full[g] || lane_pop[g]);
        if (port_load[g]) begin
          c_keep[g] <= skid_full[g] ? skid[ELEM_BITS+1] : lane_head[g][ELEM_BITS+1];
          c_last[g] <= skid_full[g] ? skid[ELEM_BITS] : lane_head[g][ELEM_BITS];
        end else if (fire) begin
          c_keep[g] <= 1'b0;
          c_last[g] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_sent <= '0;
      idle <= 1'b0;
    end else begin
      c_valid <= |full_next;
      c_sent <= fire ? 3'(c_keep[0]) + 3'(c_keep[1]) + 3'(c_keep[2]) + 3'(c_keep[3]) : 3'd0;
      idle <= &merger_idle && !c_valid && !(|skid_full);
    end
  end

endmodule
