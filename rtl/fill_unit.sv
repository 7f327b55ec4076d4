// ----------------------------------------------------------------------------
// fill_unit.sv  Fill request arbiter, bank order queue, data broadcast
// ----------------------------------------------------------------------------

module fill_unit
  import spgemm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Bank fill requests
  input  logic [BANKS-1:0]       bank_want,
  input  logic [BANKS*20-1:0]    bank_tag,
  input  logic [BANKS*6-1:0]     bank_set,
  output logic [BANKS-1:0]       bank_taken,

  // Fill request link
  output logic                   fill_req_valid,
  input  logic                   fill_req_ready,
  output logic [LINE_BITS-1:0]   fill_req_addr,

  // Fill data link
  input  logic                   fill_rsp_valid,
  output logic                   fill_rsp_ready,
  input  logic [SEG_BITS-1:0]    fill_rsp_data,

  // Fill data broadcast
  output logic                   bus_valid,
  output logic [3:0]             bus_bank,
  output logic [SEG_BITS-1:0]    bus_data,

  output logic                   fill_count
);

  logic [BANKS-1:0]     candidate;
  logic [BANKS*26-1:0]  candidate_line;
  logic                 any_candidate;
  logic [BANKS-1:0]     take;
  logic                 load;
  logic                 issue;
  logic [3:0]           chosen_bank;
  logic [5:0]           chosen_set;
  logic [19:0]          chosen_tag;
  logic [LINE_BITS-1:0] chosen_line;

  logic                 request_valid_q;
  logic [LINE_BITS-1:0] request_addr_q;
  logic [BANKS-1:0]     taken_q;
  logic                 count_q;

  logic [3:0]           order_q [BANKS];
  logic [3:0]           write_pointer_q;
  logic [3:0]           read_pointer_q;
  logic [4:0]           outstanding_q;
  logic                 pending_q;
  logic                 accept;

  logic                 bus_valid_q;
  logic [3:0]           bus_bank_q;
  logic                 bus_clock;
  logic [SEG_BITS-1:0]  bus_data_q;

  // ==========================================================================
  // Fill requests
  // ==========================================================================

  // A bank sees its take a cycle late, so skip it for that cycle
  assign candidate = bank_want & ~taken_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_candidate
    assign candidate_line[b*26 +: 26] = {bank_tag[b*20 +: 20], bank_set[b*6 +: 6]};
  end

  round_robin_tree #(
    .WIDTH   (BANKS),
    .PAYLOAD (26)
  ) u_round_robin_tree (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (candidate),
    .payload        (candidate_line),
    .advance        (issue),
    .advance_index  (chosen_bank),
    .winner_valid   (any_candidate),
    .winner_index   (chosen_bank),
    .winner_payload ({chosen_tag, chosen_set})
  );

  assign load = ~request_valid_q | fill_req_ready;
  assign issue = load & any_candidate;
  assign take = issue ? (BANKS'(1) << chosen_bank) : '0;

  line_unhash u_line_unhash (
    .bank (chosen_bank),
    .set  (chosen_set),
    .tag  (chosen_tag),
    .line (chosen_line)
  );

  // Request register, held until the fabric takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      taken_q <= '0;
      count_q <= 1'b0;
    end else begin
      if (load) begin
        request_valid_q <= issue;
      end
      taken_q <= take;
      count_q <= request_valid_q & fill_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      request_addr_q <= chosen_line;
    end
  end

  assign fill_req_valid = request_valid_q;
  assign fill_req_addr = request_addr_q;
  assign bank_taken = taken_q;
  assign fill_count = count_q;

  // ==========================================================================
  // Bank order of outstanding fills
  // ==========================================================================

  // At most one fill per bank is outstanding, so 16 entries never overflow
  assign accept = fill_rsp_valid & pending_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      order_q[write_pointer_q] <= chosen_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      outstanding_q <= '0;
      pending_q <= 1'b0;
    end else begin
      if (issue) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (accept) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      outstanding_q <= outstanding_q + 5'(issue) - 5'(accept);
      pending_q <= (outstanding_q + 5'(issue) - 5'(accept)) != 5'd0;
    end
  end

  assign fill_rsp_ready = pending_q;

  // ==========================================================================
  // Fill data broadcast
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    bus_bank_q <= order_q[read_pointer_q];
  end

  // Gate the data register clock, since it loads only on a fill beat
  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_data_q <= fill_rsp_data;
  end

  assign bus_valid = bus_valid_q;
  assign bus_bank = bus_bank_q;
  assign bus_data = bus_data_q;

endmodule
