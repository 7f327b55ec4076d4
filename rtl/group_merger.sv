// ----------------------------------------------------------------------------
// group_merger.sv  Merges one group's tile outputs onto its C lane
// ----------------------------------------------------------------------------

module group_merger
  import spgemm_pkg::*;
#(
  parameter int LANE_DEPTH = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Tiles
  input  logic [TILES/GROUPS-1:0]                out_valid,
  input  logic [TILES/GROUPS-1:0][ELEM_BITS-1:0] out_data,
  input  logic [TILES/GROUPS-1:0]                out_keep,
  input  logic [TILES/GROUPS-1:0]                out_last,
  output logic [TILES/GROUPS-1:0]                out_credit,

  // Lane FIFO head
  output logic                                   lane_valid,
  output logic [ELEM_BITS+1:0]                   lane_head,
  input  logic                                   lane_pop,

  output logic                                   idle
);

  localparam int PORTS     = TILES / GROUPS;
  localparam int BEAT_BITS = ELEM_BITS + 2;

  // --------------------------------------------------------------------------
  // Input queues, one per tile
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                queue_empty;
  logic [PORTS-1:0]                queue_pop;
  logic [PORTS-1:0][BEAT_BITS-1:0] queue_head;

  for (genvar t = 0; t < PORTS; t++) begin : g_queue
    gated_fifo #(
      .WIDTH(BEAT_BITS),
      .DEPTH(OUT_CREDITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (out_valid[t]),
      .push_data ({out_keep[t], out_last[t], out_data[t]}),
      .pop       (queue_pop[t]),
      .head      (queue_head[t]),
      .empty     (queue_empty[t]),
      .count     ()
    );
  end

  // --------------------------------------------------------------------------
  // One beat a cycle, round robin, while the lane FIFO has room
  // --------------------------------------------------------------------------

  localparam int COUNT_BITS = $clog2(LANE_DEPTH) + 1;

  logic [PORTS-1:0]      pick;
  logic [BEAT_BITS-1:0]  beat;
  logic                  lane_room;
  logic [COUNT_BITS-1:0] lane_count;
  logic                  lane_empty;

  round_robin #(
    .WIDTH(PORTS)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~queue_empty),
    .granted (queue_pop),
    .pick    (pick)
  );

  // Room ignores this cycle's pop to keep the C handshake off this path
  assign lane_room = lane_count != COUNT_BITS'(LANE_DEPTH);
  assign queue_pop = lane_room ? pick : '0;

  always_comb begin
    beat = '0;
    for (int t = 0; t < PORTS; t++) begin
      if (pick[t]) begin
        beat = queue_head[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= '0;
    end else begin
      out_credit <= queue_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Lane FIFO
  // --------------------------------------------------------------------------

  gated_fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(LANE_DEPTH)
  ) u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (|queue_pop),
    .push_data (beat),
    .pop       (lane_pop),
    .head      (lane_head),
    .empty     (lane_empty),
    .count     (lane_count)
  );

  assign lane_valid = !lane_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= &queue_empty && lane_empty;
    end
  end

endmodule
