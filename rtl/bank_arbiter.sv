// ----------------------------------------------------------------------------
// bank_arbiter.sv  Bank grant with holder priority and probe fallback
// ----------------------------------------------------------------------------

module bank_arbiter
  import spgemm_pkg::*;
#(
  parameter int PAYLOAD = 34
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,

  // Tile requests for this bank
  input  logic [TILES-1:0]         request,
  input  logic [TILES*PAYLOAD-1:0] payload,

  // Holder asking again for its held line
  input  logic                     holder_request,
  input  logic [3:0]               holder_index,
  input  logic [PAYLOAD-1:0]       holder_payload,

  input  logic                     probe_request,

  output logic                     any_request,
  output logic                     tile_grant,
  output logic                     probe_grant,
  output logic [3:0]               granted_index,
  output logic [PAYLOAD-1:0]       granted_payload
);

  logic [3:0]         tree_index;
  logic [PAYLOAD-1:0] tree_payload;
  logic               tree_grant;

  round_robin_tree #(
    .WIDTH   (TILES),
    .PAYLOAD (PAYLOAD)
  ) u_round_robin_tree (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .payload        (payload),
    .advance        (tree_grant),
    .advance_index  (tree_index),
    .winner_valid   (any_request),
    .winner_index   (tree_index),
    .winner_payload (tree_payload)
  );

  // Holder first, then round robin, probe only on a cycle without requests
  assign tile_grant = enable & any_request;
  assign probe_grant = enable & probe_request & ~any_request;
  assign granted_index = holder_request ? holder_index : tree_index;
  assign granted_payload = holder_request ? holder_payload : tree_payload;

  // Only a round-robin grant moves the pointer
  assign tree_grant = tile_grant & ~holder_request;

endmodule
