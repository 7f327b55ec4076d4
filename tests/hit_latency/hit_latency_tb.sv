// ----------------------------------------------------------------------------
// hit_latency_tb.sv  Cache hit latency of every tile-bank pair
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module hit_latency_tb;

  import spgemm_pkg::*;

  localparam int LIMIT          = 8;
  localparam int PLANNED        = 6;
  localparam int ROWS           = 96;
  localparam int B_ROWS         = 16;
  localparam int B_LENGTH       = 64;
  localparam int A_MAX          = ROWS * MERGE_WAYS;
  localparam int RESET_CYCLES   = 50;
  localparam int FILL_LATENCY   = 12;
  localparam int JOB_CYCLES     = 20000;
  localparam int HISTOGRAM_BINS = 64;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         a_valid;
  logic         a_ready;
  logic [63:0]  a_data;
  logic         a_last;
  logic         c_valid;
  logic         c_ready;
  logic [255:0] c_data;
  logic [3:0]   c_keep;
  logic [3:0]   c_last;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [29:0]  fill_req_addr;
  logic         fill_rsp_valid;
  logic         fill_rsp_ready;
  logic [127:0] fill_rsp_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  spgemm_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .a_valid        (a_valid),
    .a_ready        (a_ready),
    .a_data         (a_data),
    .a_last         (a_last),
    .c_valid        (c_valid),
    .c_ready        (c_ready),
    .c_data         (c_data),
    .c_keep         (c_keep),
    .c_last         (c_last),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_data  (fill_rsp_data),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #5 pclk = ~pclk;
  end

  // ==========================================================================
  // Probes inside the tiles
  // ==========================================================================
  // The tile's req_* ports are its request register (edge 0). The cache
  // answer of way w is written into the way's input FIFO at the clock edge
  // after its write enable is seen.

  logic [TILES-1:0]                            probe_req_valid;
  logic [TILES-1:0][LINE_BITS-1:0]             probe_req_line;
  logic [TILES-1:0][WAY_BITS-1:0]              probe_req_way;
  logic [TILES-1:0][2:0]                       probe_req_entry;
  logic [TILES-1:0]                            probe_rsp_valid;
  logic [TILES-1:0]                            probe_rsp_ok;
  logic [TILES-1:0][WAY_BITS-1:0]              probe_rsp_way;
  logic [TILES-1:0][2:0]                       probe_rsp_entry;
  logic [TILES-1:0][MERGE_WAYS-1:0]            probe_fifo_write;
  logic [TILES-1:0][MERGE_WAYS-1:0][2:0]       probe_fifo_addr;
  logic [TILES-1:0][MERGE_WAYS-1:0]            probe_ring_write;

`define TILE_PROBE(T) \
  assign probe_req_valid[T] = dut.u_tile_``T``.req_valid; \
  assign probe_req_line[T]  = dut.u_tile_``T``.req_line; \
  assign probe_req_way[T]   = dut.u_tile_``T``.req_way; \
  assign probe_req_entry[T] = dut.u_tile_``T``.req_entry; \
  assign probe_rsp_valid[T] = dut.u_tile_``T``.rsp_valid_q; \
  assign probe_rsp_ok[T]    = dut.u_tile_``T``.rsp_ok_q; \
  assign probe_rsp_way[T]   = dut.u_tile_``T``.rsp_way_q; \
  assign probe_rsp_entry[T] = dut.u_tile_``T``.rsp_entry_q; \
  for (genvar w = 0; w < MERGE_WAYS; w++) begin : g_probe_tile_``T`` \
    assign probe_fifo_write[T][w] = dut.u_tile_``T``.g_way[w].u_way.u_input.write_en; \
    assign probe_fifo_addr[T][w]  = dut.u_tile_``T``.g_way[w].u_way.u_input.write_addr; \
    assign probe_ring_write[T][w] = dut.u_tile_``T``.g_way[w].u_way.ring_data_valid; \
  end

  `TILE_PROBE(0)
  `TILE_PROBE(1)
  `TILE_PROBE(2)
  `TILE_PROBE(3)
  `TILE_PROBE(4)
  `TILE_PROBE(5)
  `TILE_PROBE(6)
  `TILE_PROBE(7)
  `TILE_PROBE(8)
  `TILE_PROBE(9)
  `TILE_PROBE(10)
  `TILE_PROBE(11)
  `TILE_PROBE(12)
  `TILE_PROBE(13)
  `TILE_PROBE(14)
  `TILE_PROBE(15)

`undef TILE_PROBE

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int     errors;
  longint edge_count;
  bit     measuring;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at edge %0d: %s", edge_count, text);
  endfunction

  // Bank of a line address, from the hash of the specification, section 4.3
  function automatic int bank_of(input logic [29:0] line);
    logic [15:0] row;
    logic [13:0] segment;
    row     = line[29:14];
    segment = line[13:0];
    return int'(segment[3:0] ^ row[7:4] ^ row[15:12]);
  endfunction

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Fill fabric: answers every request in order after a fixed delay
  // ==========================================================================
  // B row r, element e has column e and value 1.0, so segment s carries
  // columns 4s to 4s+3.

  logic [29:0] fill_queue [$];
  longint      fill_due [$];
  int          fills;

  function automatic logic [127:0] segment_data(input logic [29:0] line);
    logic [127:0] data;
    for (int j = 0; j < 4; j++) begin
      data[32*j +: 32] = {16'(4 * int'(line[13:0]) + j), 16'h3F80};
    end
    return data;
  endfunction

  assign fill_req_ready = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_queue.delete();
      fill_due.delete();
      fill_rsp_valid <= 1'b0;
      fill_rsp_data  <= '0;
    end else begin
      if (fill_rsp_valid && fill_rsp_ready) begin
        void'(fill_queue.pop_front());
        void'(fill_due.pop_front());
      end
      if (fill_req_valid && fill_req_ready) begin
        fill_queue.push_back(fill_req_addr);
        fill_due.push_back(edge_count + FILL_LATENCY);
        fills++;
      end
      if (fill_queue.size() > 0 && fill_due[0] <= edge_count) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_data  <= segment_data(fill_queue[0]);
      end else begin
        fill_rsp_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // A link and C sink
  // ==========================================================================

  // The job is sent once per run, and a_index counts over both runs
  logic [63:0] job_element [A_MAX];
  logic        job_last [A_MAX];
  int          job_size;
  int          a_limit;
  int          a_index;
  int          rows_done;
  int          c_elements;

  always @(posedge clk) begin
    int next;
    if (!rst_n) begin
      a_index <= 0;
      a_valid <= 1'b0;
    end else begin
      next = a_index;
      if (a_valid && a_ready)
        next = a_index + 1;
      a_index <= next;
      a_valid <= next < a_limit;
      a_data  <= job_element[next % job_size];
      a_last  <= job_last[next % job_size];
    end
  end

  assign c_ready = 1'b1;

  always @(posedge clk) begin
    if (c_valid && c_ready) begin
      rows_done  <= rows_done + $countones(c_last);
      c_elements <= c_elements + $countones(c_keep);
    end
  end

  // Row i has 1 to MERGE_WAYS elements on distinct B rows 16j. Each B row
  // has 16 segments in 16 different banks, so one row reaches every bank,
  // and the 256 lines of the job share no set.
  task automatic build_job();
    int count;
    job_size = 0;
    for (int i = 0; i < ROWS; i++) begin
      count = 1 + (i * 3) % MERGE_WAYS;
      for (int e = 0; e < count; e++) begin
        job_element[job_size] = {16'(i), 16'(16 * ((i + 7 * e) % B_ROWS)), 16'h3F80, 16'(B_LENGTH)};
        job_last[job_size]    = (e == count - 1);
        job_size++;
      end
    end
  endtask

  // ==========================================================================
  // Latency measurement
  // ==========================================================================
  // Samples are taken at the falling edge. A request seen in the request
  // register was loaded at the last rising edge. A FIFO write enable seen
  // now is taken at the next rising edge. A request that is answered RETRY
  // or NACK is issued again from the same way and entry, which restarts its
  // measurement.

  longint issue_edge [TILES][MERGE_WAYS][8];
  int     issue_bank [TILES][MERGE_WAYS][8];
  bit     issue_open [TILES][MERGE_WAYS][8];
  bit     issue_repeat [TILES][MERGE_WAYS][8];

  int pair_count [TILES][BANKS];
  int pair_min [TILES][BANKS];
  int pair_max [TILES][BANKS];
  int histogram [HISTOGRAM_BINS];
  int measured;
  int measured_repeat;
  int requests;
  int repeats;
  int tile_rows [TILES];

  // Test hooks, so that the check can be seen to fail: +skew_pair=T,B adds
  // one cycle to every measurement of one pair, +skip_pair=T,B drops them,
  // and +skew_all=N adds N cycles to every measurement.
  int skew_tile = -1;
  int skew_bank = -1;
  int skip_tile = -1;
  int skip_bank = -1;
  int skew_all  = 0;

  function automatic void record(input int tile, input int bank, input int latency);
    if (tile == skip_tile && bank == skip_bank)
      return;
    if (tile == skew_tile && bank == skew_bank)
      latency++;
    latency += skew_all;
    if (pair_count[tile][bank] == 0 || latency < pair_min[tile][bank])
      pair_min[tile][bank] = latency;
    if (pair_count[tile][bank] == 0 || latency > pair_max[tile][bank])
      pair_max[tile][bank] = latency;
    pair_count[tile][bank]++;
    histogram[(latency < HISTOGRAM_BINS) ? latency : HISTOGRAM_BINS - 1]++;
  endfunction

  always @(negedge clk) begin
    int way;
    int entry;
    if (measuring) begin
      for (int t = 0; t < TILES; t++) begin

        // Data answers and their FIFO writes
        if (probe_rsp_valid[t] && probe_rsp_ok[t]) begin
          way   = int'(probe_rsp_way[t]);
          entry = int'(probe_rsp_entry[t]);
          if (!probe_fifo_write[t][way] || probe_ring_write[t][way] || int'(probe_fifo_addr[t][way]) != entry)
            fail($sformatf("tile %0d way %0d: data answer for entry %0d is not written into that FIFO entry",
                           t, way, entry));
          if (!issue_open[t][way][entry]) begin
            fail($sformatf("tile %0d way %0d: data answer for entry %0d without an open request", t, way, entry));
          end else begin
            record(t, issue_bank[t][way][entry], int'(edge_count + 1 - issue_edge[t][way][entry]));
            measured++;
            if (issue_repeat[t][way][entry])
              measured_repeat++;
            issue_open[t][way][entry] = 1'b0;
          end
        end

        // Requests in the request register
        if (probe_req_valid[t]) begin
          way   = int'(probe_req_way[t]);
          entry = int'(probe_req_entry[t]);
          requests++;
          if (issue_open[t][way][entry]) begin
            repeats++;
            if (bank_of(probe_req_line[t]) != issue_bank[t][way][entry])
              fail($sformatf("tile %0d way %0d entry %0d: repeated request names another bank", t, way, entry));
          end
          issue_repeat[t][way][entry] = issue_open[t][way][entry];
          issue_open[t][way][entry]   = 1'b1;
          issue_edge[t][way][entry]   = edge_count;
          issue_bank[t][way][entry]   = bank_of(probe_req_line[t]);
        end

        if (dut.dsp_valid[t] && dut.dsp_last[t])
          tile_rows[t]++;
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  int run_passed;
  int run_failed;

  function automatic void run_check(input bit ok, input string text);
    if (ok) begin
      run_passed++;
      $display("PASS  %s", text);
    end else begin
      run_failed++;
      $display("FAIL  %s", text);
    end
  endfunction

  task automatic report(input bit jobs_done, input longint job_cycles [2]);
    int    reference;
    int    pairs_covered;
    int    pairs_passed;
    int    pairs_failed;
    int    fewest;
    int    open;
    string line;

    // Most frequent latency
    reference = 0;
    for (int i = 1; i < HISTOGRAM_BINS; i++) begin
      if (histogram[i] > histogram[reference])
        reference = i;
    end

    $display("");
    $display("Hit latency in cycles, tile request register to input FIFO write");
    line = "tile \\ bank";
    for (int b = 0; b < BANKS; b++)
      line = {line, $sformatf("%4d", b)};
    $display("%s", line);
    pairs_covered = 0;
    pairs_passed  = 0;
    pairs_failed  = 0;
    fewest        = -1;
    for (int t = 0; t < TILES; t++) begin
      line = $sformatf("%11d", t);
      for (int b = 0; b < BANKS; b++) begin
        if (pair_count[t][b] == 0)
          line = {line, "   -"};
        else if (pair_min[t][b] == pair_max[t][b])
          line = {line, $sformatf("%4d", pair_min[t][b])};
        else
          line = {line, $sformatf(" %0d-%0d", pair_min[t][b], pair_max[t][b])};
        if (pair_count[t][b] > 0)
          pairs_covered++;
        if (fewest < 0 || pair_count[t][b] < fewest)
          fewest = pair_count[t][b];
        if (pair_count[t][b] > 0 && pair_min[t][b] == reference && pair_max[t][b] == reference
            && reference <= LIMIT)
          pairs_passed++;
        else
          pairs_failed++;
      end
      $display("%s", line);
    end

    $display("");
    line = "rows per tile";
    for (int t = 0; t < TILES; t++)
      line = {line, $sformatf(" %0d", tile_rows[t])};
    $display("%s", line);
    $display("pairs covered %0d of %0d, fewest answers on one pair %0d", pairs_covered, TILES * BANKS, fewest);
    $display("requests %0d, repeated %0d, data answers measured %0d (%0d of them after a repeat), fills %0d",
             requests, repeats, measured, measured_repeat, fills);
    $display("job cycles, cold %0d, warm %0d", job_cycles[0], job_cycles[1]);
    line = "latency histogram";
    for (int i = 0; i < HISTOGRAM_BINS; i++) begin
      if (histogram[i] > 0)
        line = {line, $sformatf(" %0d:%0d", i, histogram[i])};
    end
    $display("%s", line);
    $display("common latency %0d cycles, limit %0d, planned pipeline %0d", reference, LIMIT, PLANNED);
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (pair_count[t][b] == 0)
          $display("FAIL  pair tile %0d bank %0d: no hit measured", t, b);
        else if (pair_min[t][b] != reference || pair_max[t][b] != reference)
          $display("FAIL  pair tile %0d bank %0d: %0d to %0d cycles, others %0d", t, b,
                   pair_min[t][b], pair_max[t][b], reference);
        else if (reference > LIMIT)
          $display("FAIL  pair tile %0d bank %0d: %0d cycles, over the limit of %0d", t, b, reference, LIMIT);
      end
    end

    open = 0;
    for (int t = 0; t < TILES; t++)
      for (int w = 0; w < MERGE_WAYS; w++)
        for (int e = 0; e < 8; e++)
          open += int'(issue_open[t][w][e]);

    $display("");
    run_check(jobs_done, $sformatf("both jobs ended, %0d of %0d rows", rows_done, 2 * ROWS));
    run_check(c_elements == 2 * ROWS * B_LENGTH,
              $sformatf("C elements %0d, expected %0d", c_elements, 2 * ROWS * B_LENGTH));
    run_check(open == 0, $sformatf("requests left without a data answer %0d", open));
    run_check(errors == 0, $sformatf("protocol errors %0d", errors));
    run_check(reference == PLANNED, $sformatf("common latency %0d cycles, planned pipeline %0d", reference, PLANNED));
    $display("RESULT %0d %0d", pairs_passed + run_passed, pairs_failed + run_failed);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint start;
    longint job_cycles [2];
    bit     jobs_done;
    string  pair;

    if ($value$plusargs("skew_pair=%s", pair))
      void'($sscanf(pair, "%d,%d", skew_tile, skew_bank));
    if ($value$plusargs("skip_pair=%s", pair))
      void'($sscanf(pair, "%d,%d", skip_tile, skip_bank));
    void'($value$plusargs("skew_all=%d", skew_all));
    if (skew_all != 0)
      $display("test hook: %0d cycles added to every pair", skew_all);
    if (skew_tile >= 0)
      $display("test hook: one cycle added to pair tile %0d bank %0d", skew_tile, skew_bank);
    if (skip_tile >= 0)
      $display("test hook: pair tile %0d bank %0d not recorded", skip_tile, skip_bank);

    edge_count = 0;
    errors     = 0;
    measuring  = 1'b0;
    a_limit    = 0;
    rows_done  = 0;
    c_elements = 0;
    fills      = 0;
    build_job();

    // Both resets, longer than the specification's minimum
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    presetn   = 1'b1;
    measuring = 1'b1;

    // Cold job, then the same job on a warm cache
    jobs_done  = 1'b1;
    job_cycles = '{0, 0};
    for (int run = 0; run < 2; run++) begin
      @(negedge clk);
      start   = edge_count;
      a_limit = (run + 1) * job_size;
      while (rows_done < (run + 1) * ROWS && edge_count - start < JOB_CYCLES)
        @(negedge clk);
      job_cycles[run] = edge_count - start;
      if (rows_done < (run + 1) * ROWS) begin
        jobs_done = 1'b0;
        break;
      end
    end

    repeat (20) @(negedge clk);
    measuring = 1'b0;
    report(jobs_done, job_cycles);
    $finish;
  end

endmodule
