// ----------------------------------------------------------------------------
// round_robin_tree.sv  Round-robin tournament tree carrying the winner's fields
// ----------------------------------------------------------------------------

module round_robin_tree #(
  parameter int WIDTH   = 16,
  parameter int PAYLOAD = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [WIDTH-1:0]           request,
  input  logic [WIDTH*PAYLOAD-1:0]   payload,
  input  logic                       advance,
  input  logic [$clog2(WIDTH)-1:0]   advance_index,
  output logic                       winner_valid,
  output logic [$clog2(WIDTH)-1:0]   winner_index,
  output logic [PAYLOAD-1:0]         winner_payload
);

  localparam int INDEX_BITS = $clog2(WIDTH);
  localparam int NODES = 2 * WIDTH - 1;
  localparam int DATA = INDEX_BITS + PAYLOAD;

  logic [WIDTH-1:0] mask_q;
  logic [WIDTH-1:0] mask_next;
  logic [NODES-1:0] node_valid;
  logic [NODES-1:1] node_above;
  logic [DATA-1:0]  node_data [NODES];

  // Leaves in index order; node j has children 2j+1 (lower indices) and 2j+2
  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign node_valid[WIDTH-1+i] = request[i];
    assign node_above[WIDTH-1+i] = request[i] & mask_q[i];
    assign node_data[WIDTH-1+i] = {INDEX_BITS'(i), payload[i*PAYLOAD +: PAYLOAD]};
  end

  // Requests above the pointer first, then the lowest index
  for (genvar j = 0; j < WIDTH - 1; j++) begin : g_node
    logic take_left;
    assign take_left = node_above[2*j+1] | (node_valid[2*j+1] & ~node_above[2*j+2]);
    assign node_valid[j] = node_valid[2*j+1] | node_valid[2*j+2];
    if (j != 0) begin : g_above
      assign node_above[j] = node_above[2*j+1] | node_above[2*j+2];
    end
    assign node_data[j] = take_left ? node_data[2*j+1] : node_data[2*j+2];
  end

  assign winner_valid = node_valid[0];
  assign winner_index = node_data[0][DATA-1 -: INDEX_BITS];
  assign winner_payload = node_data[0][PAYLOAD-1:0];

  // Pointer moves past the granted input
  assign mask_next = ~((WIDTH'(2) << advance_index) - WIDTH'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (advance) begin
      mask_q <= mask_next;
    end
  end

endmodule
