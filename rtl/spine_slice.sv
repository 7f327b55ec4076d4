// ----------------------------------------------------------------------------
// spine_slice.sv  Spine request register and answer select beside a tile
// ----------------------------------------------------------------------------

module spine_slice
  import spgemm_pkg::*;
#(
  parameter logic [3:0] TILE = 4'd0
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Tile request register
  input  logic                        tile_req_valid,
  input  logic [LINE_BITS-1:0]        tile_req_line,
  input  logic [1:0]                  tile_req_word,
  input  logic [WAY_BITS-1:0]         tile_req_way,
  input  logic [2:0]                  tile_req_entry,

  // Request broadcast
  output logic                        req_valid,
  output logic [3:0]                  req_bank,
  output logic [5:0]                  req_set,
  output logic [19:0]                 req_tag,
  output logic [1:0]                  req_word,
  output logic [WAY_BITS-1:0]         req_way,
  output logic [2:0]                  req_entry,

  // Answer broadcast of every bank
  input  logic [BANKS-1:0]            answer_ok,
  input  logic [BANKS*4-1:0]          answer_tile,
  input  logic [BANKS*WAY_BITS-1:0]   answer_way,
  input  logic [BANKS*3-1:0]          answer_entry,
  input  logic [BANKS*WORD_BITS-1:0]  answer_data,

  // Tile answer register
  output logic                        tile_rsp_valid,
  output logic                        tile_rsp_ok,
  output logic [WAY_BITS-1:0]         tile_rsp_way,
  output logic [2:0]                  tile_rsp_entry,
  output logic [WORD_BITS-1:0]        tile_rsp_data
);

  logic [3:0]           hash_bank;
  logic [5:0]           hash_set;
  logic [19:0]          hash_tag;

  logic                 valid_q;
  logic [3:0]           bank_q;
  logic [5:0]           set_q;
  logic [19:0]          tag_q;
  logic [1:0]           word_q;
  logic [WAY_BITS-1:0]  way_q;
  logic [2:0]           entry_q;

  logic                 valid_d2;
  logic [3:0]           bank_d2;
  logic [WAY_BITS-1:0]  way_d2;
  logic [2:0]           entry_d2;

  logic                 valid_d3;
  logic [3:0]           bank_d3;
  logic [WAY_BITS-1:0]  way_d3;
  logic [2:0]           entry_d3;

  logic                 valid_d4;
  logic [BANKS-1:0]     select_d4;
  logic [WAY_BITS-1:0]  way_d4;
  logic [2:0]           entry_d4;

  logic [BANKS-1:0]     ok_column;
  logic [BANKS-1:0]     tile_column;
  logic [BANKS-1:0]     way_column [WAY_BITS];
  logic [BANKS-1:0]     entry_column [3];
  logic [BANKS-1:0]     data_column [WORD_BITS];

  logic                 picked_ok;
  logic                 picked_tile;
  logic [WAY_BITS-1:0]  picked_way;
  logic [2:0]           picked_entry;
  logic [WORD_BITS-1:0] picked_data;

  // Line hash ahead of the spine register
  line_hash u_line_hash (
    .line (tile_req_line),
    .bank (hash_bank),
    .set  (hash_set),
    .tag  (hash_tag)
  );

  // Spine request register (edge 1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= tile_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_q <= hash_bank;
    set_q <= hash_set;
    tag_q <= hash_tag;
    word_q <= tile_req_word;
    way_q <= tile_req_way;
    entry_q <= tile_req_entry;
  end

  assign req_valid = valid_q;
  assign req_bank = bank_q;
  assign req_set = set_q;
  assign req_tag = tag_q;
  assign req_word = word_q;
  assign req_way = way_q;
  assign req_entry = entry_q;

  // Own request, delayed to meet its answer (edges 2 to 4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_d2 <= 1'b0;
      valid_d3 <= 1'b0;
      valid_d4 <= 1'b0;
      select_d4 <= '0;
    end else begin
      valid_d2 <= valid_q;
      valid_d3 <= valid_d2;
      valid_d4 <= valid_d3;
      select_d4 <= valid_d3 ? (BANKS'(1) << bank_d3) : '0;
    end
  end

  always_ff @(posedge clk) begin
    bank_d2 <= bank_q;
    way_d2 <= way_q;
    entry_d2 <= entry_q;
    bank_d3 <= bank_d2;
    way_d3 <= way_d2;
    entry_d3 <= entry_d2;
    way_d4 <= way_d3;
    entry_d4 <= entry_d3;
  end

  // One-hot select of the asked bank's answer
  for (genvar b = 0; b < BANKS; b++) begin : g_column
    assign ok_column[b] = select_d4[b] & answer_ok[b];
    assign tile_column[b] = select_d4[b] & (answer_tile[b*4 +: 4] == TILE);
    for (genvar i = 0; i < WAY_BITS; i++) begin : g_way
      assign way_column[i][b] = select_d4[b] & answer_way[b*WAY_BITS + i];
    end
    for (genvar i = 0; i < 3; i++) begin : g_entry
      assign entry_column[i][b] = select_d4[b] & answer_entry[b*3 + i];
    end
    for (genvar i = 0; i < WORD_BITS; i++) begin : g_data
      assign data_column[i][b] = select_d4[b] & answer_data[b*WORD_BITS + i];
    end
  end

  assign picked_ok = |ok_column;
  assign picked_tile = |tile_column;
  for (genvar i = 0; i < WAY_BITS; i++) begin : g_picked_way
    assign picked_way[i] = |way_column[i];
  end
  for (genvar i = 0; i < 3; i++) begin : g_picked_entry
    assign picked_entry[i] = |entry_column[i];
  end
  for (genvar i = 0; i < WORD_BITS; i++) begin : g_picked_data
    assign picked_data[i] = |data_column[i];
  end

  // An answer for another request means this one lost arbitration (NACK)
  assign tile_rsp_valid = valid_d4;
  assign tile_rsp_ok = picked_ok & picked_tile & (picked_way == way_d4) & (picked_entry == entry_d4);
  assign tile_rsp_way = way_d4;
  assign tile_rsp_entry = entry_d4;
  assign tile_rsp_data = picked_data;

endmodule
