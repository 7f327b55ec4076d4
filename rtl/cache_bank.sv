// ----------------------------------------------------------------------------
// cache_bank.sv  Direct-mapped cache bank with one miss register
// ----------------------------------------------------------------------------

module cache_bank
  import spgemm_pkg::*;
#(
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        flush,

  // Column register: requests of every tile and the probe (edge 2)
  input  logic [TILES-1:0]            req_match,
  input  logic [TILES*6-1:0]          req_set,
  input  logic [TILES*20-1:0]         req_tag,
  input  logic [TILES*2-1:0]          req_word,
  input  logic [TILES*WAY_BITS-1:0]   req_way,
  input  logic [TILES*3-1:0]          req_entry,

  input  logic                        probe_match,
  input  logic [5:0]                  probe_set,
  input  logic [19:0]                 probe_tag,

  // Fill request and fill data
  output logic                        fill_want,
  output logic [19:0]                 fill_tag,
  output logic [5:0]                  fill_set,
  input  logic                        fill_taken,
  input  logic                        fill_bus_valid,
  input  logic [3:0]                  fill_bus_bank,
  input  logic [SEG_BITS-1:0]         fill_bus_data,

  // Answer register (edge 4)
  output logic                        answer_ok,
  output logic [3:0]                  answer_tile,
  output logic [WAY_BITS-1:0]         answer_way,
  output logic [2:0]                  answer_entry,
  output logic [WORD_BITS-1:0]        answer_data,

  // Status
  output logic                        clearing,
  output logic                        busy
);

  localparam int PAYLOAD = 6 + 2 + 20 + WAY_BITS + 3;

  logic [TILES*PAYLOAD-1:0] request_payload;
  logic                     maintenance;
  logic                     enable;

  logic [TILES-1:0]         holder_select;
  logic [TILES-1:0]         holder_line;
  logic [1:0]               holder_word;
  logic [WAY_BITS-1:0]      holder_way;
  logic [2:0]               holder_entry;
  logic                     holder_request;

  logic                     any_request;
  logic                     tile_grant;
  logic                     probe_grant;
  logic [3:0]               granted_tile;
  logic [PAYLOAD-1:0]       granted_payload;
  logic [5:0]               granted_set;
  logic [1:0]               granted_word;
  logic [19:0]              granted_tag;
  logic [WAY_BITS-1:0]      granted_way;
  logic [2:0]               granted_entry;

  logic [7:0]               request_address;
  logic [7:0]               maintenance_address;
  logic [7:0]               data_address;
  logic [19:0]              lookup_tag;

  logic                     data_enable;
  logic [WORD_BITS-1:0]     data_write_data;
  logic [WORD_BITS-1:0]     data_read;
  logic                     tag_enable;
  logic                     tag_write;
  logic [20:0]              tag_write_data;
  logic [20:0]              tag_read;

  logic                     lookup_valid_q;
  logic                     lookup_probe_q;
  logic                     lookup_holder_q;
  logic [3:0]               lookup_tile_q;
  logic [5:0]               lookup_set_q;
  logic [19:0]              lookup_tag_q;
  logic [WAY_BITS-1:0]      lookup_way_q;
  logic [2:0]               lookup_entry_q;

  logic                     hit;
  logic                     lookup_any;
  logic                     miss_free;
  logic                     fill_start;
  logic                     hold_release;

  logic                     filling_q;
  logic                     held_q;
  logic                     sent_q;
  logic                     requester_q;
  logic [3:0]               holder_tile_q;
  logic [TILES-1:0]         holder_select_q;
  logic [5:0]               miss_set_q;
  logic [19:0]              miss_tag_q;

  logic                     fill_load;
  logic                     fill_clock;
  logic [WORD_BITS-1:0]     fill_word_q [4];
  logic                     writing_q;
  logic [1:0]               write_count_q;
  logic                     write_last;

  logic                     clearing_q;
  logic [5:0]               clear_count_q;
  logic                     clear_write;

  logic                     answer_ok_q;
  logic [3:0]               answer_tile_q;
  logic [WAY_BITS-1:0]      answer_way_q;
  logic [2:0]               answer_entry_q;
  logic [WORD_BITS-1:0]     answer_data_q;

  // ==========================================================================
  // Arbitration (edge 3)
  // ==========================================================================

  // Requests for this bank, decoded ahead of the column register
  for (genvar t = 0; t < TILES; t++) begin : g_payload
    assign request_payload[t*PAYLOAD +: PAYLOAD] = {req_set[t*6 +: 6], req_word[t*2 +: 2], req_tag[t*20 +: 20],
                                                    req_way[t*WAY_BITS +: WAY_BITS], req_entry[t*3 +: 3]};
  end

  // Fill writes and the tag clear own both SRAMs
  assign maintenance = writing_q | clearing_q;
  assign enable = ~maintenance;

  // Holder asking again for its held line
  // The holder's one-hot select is a register of its own, and every tile's
  // column entry is compared with the miss register in parallel, so the
  // holder's request needs no select-then-compare chain ahead of the
  // arbiter (run P4 placement: holder_tile_q to the data SRAM address,
  // -322 ps).
  assign holder_select = holder_select_q;

  for (genvar t = 0; t < TILES; t++) begin : g_holder_line
    assign holder_line[t] = (req_set[t*6 +: 6] == miss_set_q) & (req_tag[t*20 +: 20] == miss_tag_q);
  end

  always_comb begin
    holder_word = '0;
    holder_way = '0;
    holder_entry = '0;
    for (int t = 0; t < TILES; t++) begin
      holder_word = holder_word | (req_word[t*2 +: 2] & {2{holder_select[t]}});
      holder_way = holder_way | (req_way[t*WAY_BITS +: WAY_BITS] & {WAY_BITS{holder_select[t]}});
      holder_entry = holder_entry | (req_entry[t*3 +: 3] & {3{holder_select[t]}});
    end
  end

  assign holder_request = held_q & |(req_match & holder_select & holder_line);

  // The holder's set and tag equal the miss register's, so take those early
  bank_arbiter #(
    .PAYLOAD(PAYLOAD)
  ) u_bank_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .request         (req_match),
    .payload         (request_payload),
    .holder_request  (holder_request),
    .holder_index    (holder_tile_q),
    .holder_payload  ({miss_set_q, holder_word, miss_tag_q, holder_way, holder_entry}),
    .probe_request   (probe_match),
    .any_request     (any_request),
    .tile_grant      (tile_grant),
    .probe_grant     (probe_grant),
    .granted_index   (granted_tile),
    .granted_payload (granted_payload)
  );

  assign {granted_set, granted_word, granted_tag, granted_way, granted_entry} = granted_payload;

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // Maintenance selects from registers, so it stays off the arbitration path
  assign request_address = any_request ? {granted_set, granted_word} : {probe_set, 2'd0};
  assign maintenance_address = writing_q ? {miss_set_q, write_count_q} : {clear_count_q, 2'd0};
  assign data_address = maintenance ? maintenance_address : request_address;
  assign lookup_tag = any_request ? granted_tag : probe_tag;

  assign data_enable = tile_grant | writing_q;
  assign data_write_data = fill_word_q[write_count_q];

  sram_256x32 u_data_sram (
    .clk          (clk),
    .chip_enable  (data_enable),
    .write_enable (writing_q),
    .address      (data_address),
    .write_data   (data_write_data),
    .read_data    (data_read)
  );

  // Tag word is {valid, tag}
  assign tag_enable = tile_grant | probe_grant | tag_write;
  assign tag_write = write_last | clear_write;
  assign tag_write_data = clear_write ? '0 : {1'b1, miss_tag_q};

  sram_64x21 u_tag_sram (
    .clk          (clk),
    .chip_enable  (tag_enable),
    .write_enable (tag_write),
    .address      (data_address[7:2]),
    .write_data   (tag_write_data),
    .read_data    (tag_read)
  );

  // Lookup register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      lookup_probe_q <= 1'b0;
      lookup_holder_q <= 1'b0;
    end else begin
      lookup_valid_q <= tile_grant;
      lookup_probe_q <= probe_grant;
      lookup_holder_q <= enable & holder_request;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tile_q <= granted_tile;
    lookup_set_q <= data_address[7:2];
    lookup_tag_q <= lookup_tag;
    lookup_way_q <= granted_way;
    lookup_entry_q <= granted_entry;
  end

  // ==========================================================================
  // Lookup (edge 4)
  // ==========================================================================

  assign hit = tag_read[20] & (tag_read[19:0] == lookup_tag_q);
  assign lookup_any = lookup_valid_q | lookup_probe_q;
  assign miss_free = ~filling_q & ~held_q;
  assign fill_start = lookup_any & miss_free & ~hit;
  assign hold_release = lookup_valid_q & lookup_holder_q & hit;

  // Answer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_ok_q <= 1'b0;
    end else begin
      answer_ok_q <= lookup_valid_q & hit;
    end
  end

  always_ff @(posedge clk) begin
    answer_tile_q <= lookup_tile_q;
    answer_way_q <= lookup_way_q;
    answer_entry_q <= lookup_entry_q;
    answer_data_q <= data_read;
  end

  assign answer_ok = answer_ok_q;
  assign answer_tile = answer_tile_q;
  assign answer_way = answer_way_q;
  assign answer_entry = answer_entry_q;
  assign answer_data = answer_data_q;

  // ==========================================================================
  // Miss register
  // ==========================================================================

  // FREE, FILLING (filling_q) or HELD (held_q)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling_q <= 1'b0;
    end else if (fill_start) begin
      filling_q <= 1'b1;
    end else if (write_last) begin
      filling_q <= 1'b0;
    end
  end

  // A flush drops the hold, since the held line's tag is cleared with the rest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else if (flush) begin
      held_q <= 1'b0;
    end else if (write_last) begin
      held_q <= requester_q;
    end else if (hold_release) begin
      held_q <= 1'b0;
    end
  end

  // Loaded by every lookup while FREE, so only filling_q waits for the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requester_q <= 1'b0;
      holder_tile_q <= '0;
      holder_select_q <= TILES'(1);
    end else if (lookup_any & miss_free) begin
      requester_q <= lookup_valid_q;
      holder_tile_q <= lookup_tile_q;
      holder_select_q <= TILES'(1) << lookup_tile_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_any & miss_free) begin
      miss_set_q <= lookup_set_q;
      miss_tag_q <= lookup_tag_q;
    end
  end

  // Fill request to the fill unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else if (fill_start) begin
      sent_q <= 1'b0;
    end else if (fill_taken) begin
      sent_q <= 1'b1;
    end
  end

  assign fill_want = filling_q & ~sent_q;
  assign fill_tag = miss_tag_q;
  assign fill_set = miss_set_q;

  // ==========================================================================
  // Fill write
  // ==========================================================================

  assign fill_load = fill_bus_valid & (fill_bus_bank == BANK);

  // Gate the buffer clock, since it loads about once per fill
  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    for (int w = 0; w < 4; w++) begin
      fill_word_q[w] <= fill_bus_data[w*WORD_BITS +: WORD_BITS];
    end
  end

  // Words 0 to 3 in four cycles, the tag with word 3
  assign write_last = writing_q & (write_count_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing_q <= 1'b0;
      write_count_q <= '0;
    end else if (fill_load) begin
      writing_q <= 1'b1;
      write_count_q <= '0;
    end else if (writing_q) begin
      writing_q <= ~write_last;
      write_count_q <= write_count_q + 2'd1;
    end
  end

  // ==========================================================================
  // Tag clear
  // ==========================================================================

  // Starts out of reset; a fill write pauses it
  assign clear_write = clearing_q & ~writing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      clear_count_q <= '0;
    end else if (flush) begin
      clearing_q <= 1'b1;
      clear_count_q <= '0;
    end else if (clear_write) begin
      clearing_q <= (clear_count_q != 6'd63);
      clear_count_q <= clear_count_q + 6'd1;
    end
  end

  assign clearing = clearing_q;
  assign busy = filling_q | lookup_probe_q;

endmodule
