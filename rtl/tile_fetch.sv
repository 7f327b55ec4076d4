// ----------------------------------------------------------------------------
// tile_fetch.sv  Cache request issue with repeated requests first
// ----------------------------------------------------------------------------

module tile_fetch #(
  parameter int MERGE_WAYS = 8,
  parameter int WAY_BITS   = $clog2(MERGE_WAYS)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Ways
  input  logic [MERGE_WAYS-1:0]            way_request,
  input  logic [MERGE_WAYS-1:0][15:0]      way_row,
  input  logic [MERGE_WAYS-1:0][15:0]      way_index,
  input  logic [MERGE_WAYS-1:0][2:0]       way_entry,
  input  logic [MERGE_WAYS-1:0][3:0]       way_level,
  output logic [MERGE_WAYS-1:0]            way_grant,

  // Registered answer
  input  logic                             answer_valid,
  input  logic                             answer_ok,

  // Request port registers
  output logic                             req_valid,
  output logic [29:0]                      req_line,
  output logic [1:0]                       req_word,
  output logic [WAY_BITS-1:0]              req_way,
  output logic [2:0]                       req_entry,

  output logic                             busy
);

  localparam int REQ_BITS = 30 + 2 + WAY_BITS + 3;

  // Requests in flight, aligned with their answers in the answer register
  // (request register, four cycles to the port, one in the port register)
  localparam int LOOP = 5;

  logic [LOOP:1]               flight_valid;
  logic [LOOP:1][REQ_BITS-1:0] flight_request;

  // Repeat queue: at most one answer a cycle arrives and one request a
  // cycle leaves while it is not empty, so two entries never overflow
  localparam int REPEAT_DEPTH = 2;

  logic [REPEAT_DEPTH-1:0][REQ_BITS-1:0] repeat_request;
  logic                                  repeat_write_ptr;
  logic                                  repeat_read_ptr;
  logic [1:0]                            repeat_count;
  logic                                  repeat_push;
  logic                                  repeat_pop;

  assign repeat_push = answer_valid && !answer_ok;
  assign repeat_pop  = repeat_count != 2'd0;

  // The way with the fewest FIFO entries in use goes first, since the tree
  // waits on the emptiest way. Ties go to the lower way.
  localparam int PICK_WIDTH = 1 << $clog2(MERGE_WAYS);

  logic                  any_request;
  logic [WAY_BITS-1:0]   pick;
  logic [MERGE_WAYS-1:0] grant;

  always_comb begin
    logic [PICK_WIDTH-1:0]               valid;
    logic [PICK_WIDTH-1:0][3:0]          level;
    logic [PICK_WIDTH-1:0][WAY_BITS-1:0] index;
    logic                                right;
    for (int i = 0; i < PICK_WIDTH; i++) begin
      valid[i] = (i < MERGE_WAYS) && way_request[(i < MERGE_WAYS) ? i : 0];
      level[i] = way_level[(i < MERGE_WAYS) ? i : 0];
      index[i] = WAY_BITS'(i);
    end
    for (int width = PICK_WIDTH; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        right    = valid[2*i+1] && (!valid[2*i] || (level[2*i+1] < level[2*i]));
        valid[i] = valid[2*i] || valid[2*i+1];
        level[i] = right ? level[2*i+1] : level[2*i];
        index[i] = right ? index[2*i+1] : index[2*i];
      end
    end
    any_request = valid[0];
    pick        = index[0];
  end

  always_comb begin
    grant = '0;
    if (!repeat_pop && any_request) begin
      grant[pick] = 1'b1;
    end
  end

  assign way_grant = grant;

  // Next request
  logic [REQ_BITS-1:0] new_request;
  logic [REQ_BITS-1:0] next_request;
  logic                next_valid;

  assign new_request  = {way_row[pick], way_index[pick][15:2], way_index[pick][1:0], pick, way_entry[pick]};
  assign next_request = repeat_pop ? repeat_request[repeat_read_ptr] : new_request;
  assign next_valid   = repeat_pop || any_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid        <= 1'b0;
      flight_valid     <= '0;
      repeat_write_ptr <= 1'b0;
      repeat_read_ptr  <= 1'b0;
      repeat_count     <= 2'd0;
    end else begin
      req_valid       <= next_valid;
      flight_valid[1] <= req_valid;
      for (int i = 2; i <= LOOP; i++) begin
        flight_valid[i] <= flight_valid[i-1];
      end
      if (repeat_push) begin
        repeat_write_ptr <= !repeat_write_ptr;
      end
      if (repeat_pop) begin
        repeat_read_ptr <= !repeat_read_ptr;
      end
      repeat_count <= repeat_count + {1'b0, repeat_push} - {1'b0, repeat_pop};
    end
  end

  always_ff @(posedge clk) begin
    {req_line, req_word, req_way, req_entry} <= next_request;
    flight_request[1] <= {req_line, req_word, req_way, req_entry};
    for (int i = 2; i <= LOOP; i++) begin
      flight_request[i] <= flight_request[i-1];
    end
    if (repeat_push) begin
      repeat_request[repeat_write_ptr] <= flight_request[LOOP];
    end
  end

  assign busy = req_valid || (flight_valid != '0) || (repeat_count != 2'd0);

  // Checks wait until a reset has reached this block, taken as rst_n low
  // for 16 cycles in a row (the specification's minimum is 40). From a
  // random start the tile's rst_n comes out of the top's reset pipeline and
  // can be high, or low for a cycle or two, before any reset (gate-level
  // simulations of the top, sign-off runs of P5).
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

  // Every answer matches a request sent five cycles before
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (answer_valid == flight_valid[LOOP]);
      assert (repeat_count <= 2'(REPEAT_DEPTH));
    end
  end
`endif

endmodule
