// ----------------------------------------------------------------------------
// cache_system.sv  Bank crossbar, sixteen cache banks and fill unit
// ----------------------------------------------------------------------------

module cache_system
  import spgemm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  // Copies of rst_n for each spine slice and bank, from the top's reset
  // pipeline in the same cycle, so that no reset register drives the whole
  // spine
  input  logic [TILES-1:0]            slice_rst_n,
  input  logic [BANKS-1:0]            bank_rst_n,
  input  logic                        scan_en,

  // Tile requests
  input  logic [TILES-1:0]            tile_req_valid,
  input  logic [TILES*LINE_BITS-1:0]  tile_req_line,
  input  logic [TILES*2-1:0]          tile_req_word,
  input  logic [TILES*WAY_BITS-1:0]   tile_req_way,
  input  logic [TILES*3-1:0]          tile_req_entry,

  // Tile answers
  output logic [TILES-1:0]            tile_rsp_valid,
  output logic [TILES-1:0]            tile_rsp_ok,
  output logic [TILES*WAY_BITS-1:0]   tile_rsp_way,
  output logic [TILES*3-1:0]          tile_rsp_entry,
  output logic [TILES*WORD_BITS-1:0]  tile_rsp_data,

  // Prefetch probe
  input  logic                        probe_valid,
  input  logic [LINE_BITS-1:0]        probe_line,

  // Control and status
  input  logic                        flush,
  output logic                        clearing,
  output logic                        fill_busy,
  output logic                        fill_count,

  // Fill links
  output logic                        fill_req_valid,
  input  logic                        fill_req_ready,
  output logic [LINE_BITS-1:0]        fill_req_addr,
  input  logic                        fill_rsp_valid,
  output logic                        fill_rsp_ready,
  input  logic [SEG_BITS-1:0]         fill_rsp_data
);

  // Request broadcast
  logic [TILES-1:0]           request_valid;
  logic [TILES*4-1:0]         request_bank;
  logic [TILES*6-1:0]         request_set;
  logic [TILES*20-1:0]        request_tag;
  logic [TILES*2-1:0]         request_word;
  logic [TILES*WAY_BITS-1:0]  request_way;
  logic [TILES*3-1:0]         request_entry;

  // Answer broadcast
  logic [BANKS-1:0]           answer_ok;
  logic [BANKS*4-1:0]         answer_tile;
  logic [BANKS*WAY_BITS-1:0]  answer_way;
  logic [BANKS*3-1:0]         answer_entry;
  logic [BANKS*WORD_BITS-1:0] answer_data;

  // Probe register
  logic [3:0]                 probe_hash_bank;
  logic [5:0]                 probe_hash_set;
  logic [19:0]                probe_hash_tag;
  logic                       probe_valid_q;
  logic [3:0]                 probe_bank_q;
  logic [5:0]                 probe_set_q;
  logic [19:0]                probe_tag_q;

  // Column registers, one for each pair of banks
  localparam int COLUMNS = BANKS / 2;

  logic [BANKS-1:0][TILES-1:0]           column_match;
  logic [COLUMNS-1:0][TILES*6-1:0]       column_set;
  logic [COLUMNS-1:0][TILES*20-1:0]      column_tag;
  logic [COLUMNS-1:0][TILES*2-1:0]       column_word;
  logic [COLUMNS-1:0][TILES*WAY_BITS-1:0] column_way;
  logic [COLUMNS-1:0][TILES*3-1:0]       column_entry;
  logic [BANKS-1:0]                      column_probe_match;
  logic [COLUMNS-1:0][5:0]               column_probe_set;
  logic [COLUMNS-1:0][19:0]              column_probe_tag;

  // Fills
  logic [BANKS-1:0]           bank_want;
  logic [BANKS*20-1:0]        bank_tag;
  logic [BANKS*6-1:0]         bank_set;
  logic [BANKS-1:0]           bank_taken;
  logic                       bus_valid;
  logic [3:0]                 bus_bank;
  logic [SEG_BITS-1:0]        bus_data;

  logic [BANKS-1:0]           bank_clearing;
  logic [BANKS-1:0]           bank_busy;

  // ==========================================================================
  // Spine slices
  // ==========================================================================

  for (genvar t = 0; t < TILES; t++) begin : g_spine
    spine_slice #(
      .TILE(4'(t))
    ) u_spine_slice (
      .clk            (clk),
      .rst_n          (slice_rst_n[t]),
      .tile_req_valid (tile_req_valid[t]),
      .tile_req_line  (tile_req_line[t*LINE_BITS +: LINE_BITS]),
      .tile_req_word  (tile_req_word[t*2 +: 2]),
      .tile_req_way   (tile_req_way[t*WAY_BITS +: WAY_BITS]),
      .tile_req_entry (tile_req_entry[t*3 +: 3]),
      .req_valid      (request_valid[t]),
      .req_bank       (request_bank[t*4 +: 4]),
      .req_set        (request_set[t*6 +: 6]),
      .req_tag        (request_tag[t*20 +: 20]),
      .req_word       (request_word[t*2 +: 2]),
      .req_way        (request_way[t*WAY_BITS +: WAY_BITS]),
      .req_entry      (request_entry[t*3 +: 3]),
      .answer_ok      (answer_ok),
      .answer_tile    (answer_tile),
      .answer_way     (answer_way),
      .answer_entry   (answer_entry),
      .answer_data    (answer_data),
      .tile_rsp_valid (tile_rsp_valid[t]),
      .tile_rsp_ok    (tile_rsp_ok[t]),
      .tile_rsp_way   (tile_rsp_way[t*WAY_BITS +: WAY_BITS]),
      .tile_rsp_entry (tile_rsp_entry[t*3 +: 3]),
      .tile_rsp_data  (tile_rsp_data[t*WORD_BITS +: WORD_BITS])
    );
  end

  // ==========================================================================
  // Probe register
  // ==========================================================================

  line_hash u_probe_hash (
    .line (probe_line),
    .bank (probe_hash_bank),
    .set  (probe_hash_set),
    .tag  (probe_hash_tag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid_q <= 1'b0;
    end else begin
      probe_valid_q <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    probe_bank_q <= probe_hash_bank;
    probe_set_q <= probe_hash_set;
    probe_tag_q <= probe_hash_tag;
  end

  // ==========================================================================
  // Column registers (edge 2)
  // ==========================================================================
  // Banks 2c and 2c+1 stand in spine column c. The broadcast along the spine
  // ends in a register beside each column, so that it has a cycle of its own
  // for every tile-bank pair alike. Match and arbitration follow the register.

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [TILES-1:0]          even_match_q;
    logic [TILES-1:0]          odd_match_q;
    logic [TILES*6-1:0]        set_q;
    logic [TILES*20-1:0]       tag_q;
    logic [TILES*2-1:0]        word_q;
    logic [TILES*WAY_BITS-1:0] way_q;
    logic [TILES*3-1:0]        entry_q;
    logic                      probe_even_q;
    logic                      probe_odd_q;
    logic [5:0]                probe_set_column_q;
    logic [19:0]               probe_tag_column_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        even_match_q <= '0;
        odd_match_q <= '0;
        probe_even_q <= 1'b0;
        probe_odd_q <= 1'b0;
      end else begin
        for (int t = 0; t < TILES; t++) begin
          even_match_q[t] <= request_valid[t] && (request_bank[t*4 +: 4] == 4'(2*c));
          odd_match_q[t] <= request_valid[t] && (request_bank[t*4 +: 4] == 4'(2*c+1));
        end
        probe_even_q <= probe_valid_q && (probe_bank_q == 4'(2*c));
        probe_odd_q <= probe_valid_q && (probe_bank_q == 4'(2*c+1));
      end
    end

    always_ff @(posedge clk) begin
      set_q <= request_set;
      tag_q <= request_tag;
      word_q <= request_word;
      way_q <= request_way;
      entry_q <= request_entry;
      probe_set_column_q <= probe_set_q;
      probe_tag_column_q <= probe_tag_q;
    end

    assign column_match[2*c] = even_match_q;
    assign column_match[2*c+1] = odd_match_q;
    assign column_set[c] = set_q;
    assign column_tag[c] = tag_q;
    assign column_word[c] = word_q;
    assign column_way[c] = way_q;
    assign column_entry[c] = entry_q;
    assign column_probe_match[2*c] = probe_even_q;
    assign column_probe_match[2*c+1] = probe_odd_q;
    assign column_probe_set[c] = probe_set_column_q;
    assign column_probe_tag[c] = probe_tag_column_q;
  end

  // ==========================================================================
  // Cache banks
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cache_bank #(
      .BANK(4'(b))
    ) u_cache_bank (
      .clk            (clk),
      .rst_n          (bank_rst_n[b]),
      .scan_en        (scan_en),
      .flush          (flush),
      .req_match      (column_match[b]),
      .req_set        (column_set[b/2]),
      .req_tag        (column_tag[b/2]),
      .req_word       (column_word[b/2]),
      .req_way        (column_way[b/2]),
      .req_entry      (column_entry[b/2]),
      .probe_match    (column_probe_match[b]),
      .probe_set      (column_probe_set[b/2]),
      .probe_tag      (column_probe_tag[b/2]),
      .fill_want      (bank_want[b]),
      .fill_tag       (bank_tag[b*20 +: 20]),
      .fill_set       (bank_set[b*6 +: 6]),
      .fill_taken     (bank_taken[b]),
      .fill_bus_valid (bus_valid),
      .fill_bus_bank  (bus_bank),
      .fill_bus_data  (bus_data),
      .answer_ok      (answer_ok[b]),
      .answer_tile    (answer_tile[b*4 +: 4]),
      .answer_way     (answer_way[b*WAY_BITS +: WAY_BITS]),
      .answer_entry   (answer_entry[b*3 +: 3]),
      .answer_data    (answer_data[b*WORD_BITS +: WORD_BITS]),
      .clearing       (bank_clearing[b]),
      .busy           (bank_busy[b])
    );
  end

  // ==========================================================================
  // Fill unit
  // ==========================================================================

  fill_unit u_fill_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bank_want      (bank_want),
    .bank_tag       (bank_tag),
    .bank_set       (bank_set),
    .bank_taken     (bank_taken),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_data  (fill_rsp_data),
    .bus_valid      (bus_valid),
    .bus_bank       (bus_bank),
    .bus_data       (bus_data),
    .fill_count     (fill_count)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  assign clearing = |bank_clearing;
  // A probe counts as busy from its register to its tag compare
  assign fill_busy = probe_valid_q | (|column_probe_match) | (|bank_busy);

endmodule
