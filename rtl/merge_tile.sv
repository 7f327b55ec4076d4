// ----------------------------------------------------------------------------
// merge_tile.sv  Row-merge tile of the sparse matrix slice
// ----------------------------------------------------------------------------

module merge_tile #(
  parameter int MERGE_WAYS = spgemm_pkg::MERGE_WAYS,
  localparam int WAY_BITS  = $clog2(MERGE_WAYS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // Dispatcher
  input  logic                dsp_valid,
  input  logic [63:0]         dsp_data,
  input  logic                dsp_last,
  output logic                dsp_credit,
  output logic                dsp_row_credit,
  output logic                dsp_multi_done,
  output logic                dsp_idle,

  // Cache
  output logic                req_valid,
  output logic [29:0]         req_line,
  output logic [1:0]          req_word,
  output logic [WAY_BITS-1:0] req_way,
  output logic [2:0]          req_entry,
  input  logic                rsp_valid,
  input  logic                rsp_ok,
  input  logic [WAY_BITS-1:0] rsp_way,
  input  logic [2:0]          rsp_entry,
  input  logic [31:0]         rsp_data,

  // Partial buffer
  input  logic [1:0]          par_region_size,
  output logic                par_region_req,
  input  logic                par_region_grant,
  input  logic [7:0]          par_region_base,
  output logic                par_region_release,
  output logic                par_req_valid,
  output logic                par_req_write,
  output logic [7:0]          par_req_addr,
  output logic [63:0]         par_req_data,
  input  logic                par_credit,
  input  logic                par_rd_valid,
  input  logic [63:0]         par_rd_data,

  // Output collector
  output logic                out_valid,
  output logic [63:0]         out_data,
  output logic                out_keep,
  output logic                out_last,
  input  logic                out_credit,

  // Events
  output logic                perf_b_elem,
  output logic                perf_retry,
  output logic                perf_hit,
  output logic                perf_overflow,
  output logic [15:0]         perf_overflow_row
);

  localparam int W        = MERGE_WAYS;
  localparam int JOB_BITS = 2;
  localparam int JOBS     = 4;
  localparam int STREAMS  = 2 * MERGE_WAYS - 1;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Input port registers
  // --------------------------------------------------------------------------

  logic                reset_n;
  logic                dsp_valid_q;
  logic [63:0]         dsp_data_q;
  logic                dsp_last_q;
  logic                rsp_valid_q;
  logic                rsp_ok_q;
  logic [WAY_BITS-1:0] rsp_way_q;
  logic [2:0]          rsp_entry_q;
  logic [31:0]         rsp_data_q;
  logic [1:0]          region_size_q;
  logic                region_grant_q;
  logic [7:0]          region_base_q;
  logic                par_credit_q;
  logic                par_rd_valid_q;
  logic [63:0]         par_rd_data_q;
  logic                out_credit_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dsp_valid_q    <= 1'b0;
      rsp_valid_q    <= 1'b0;
      region_grant_q <= 1'b0;
      par_credit_q   <= 1'b0;
      par_rd_valid_q <= 1'b0;
      out_credit_q   <= 1'b0;
    end else begin
      dsp_valid_q    <= dsp_valid;
      rsp_valid_q    <= rsp_valid;
      region_grant_q <= par_region_grant;
      par_credit_q   <= par_credit;
      par_rd_valid_q <= par_rd_valid;
      out_credit_q   <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    dsp_data_q    <= dsp_data;
    dsp_last_q    <= dsp_last;
    rsp_ok_q      <= rsp_ok;
    rsp_way_q     <= rsp_way;
    rsp_entry_q   <= rsp_entry;
    rsp_data_q    <= rsp_data;
    region_size_q <= par_region_size;
    region_base_q <= par_region_base;
    par_rd_data_q <= par_rd_data;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic [W-1:0]             launch_pending;
  logic [W-1:0][15:0]       launch_row;
  logic [W-1:0][15:0]       launch_scale;
  logic [W-1:0][15:0]       launch_length;
  logic                     launch_partial;
  logic [JOB_BITS-1:0]      launch_id;
  logic [W-1:0]             launch_take;
  logic [JOBS-1:0]          job_output;
  logic [JOBS-1:0]          job_row_end;
  logic [JOBS-1:0][15:0]    job_row;
  logic [JOBS-1:0][15:0]    bound_low;
  logic [JOBS-1:0]          bound_low_valid;
  logic [JOBS-1:0][15:0]    bound_high;
  logic [JOBS-1:0]          bound_high_valid;
  logic                     ring_setup;
  logic [7:0]               ring_setup_used;
  logic [7:0]               ring_setup_start;
  logic [7:0]               ring_base;
  logic [7:0]               ring_size;
  logic                     element_read;
  logic [7:0]               element_addr;
  logic                     element_grant;
  logic                     element_data_valid;
  logic                     store_write;
  logic [7:0]               store_addr;
  logic [63:0]              store_data;
  logic                     store_grant;
  logic                     ring_read;
  logic [7:0]               ring_position;
  logic                     ring_grant;
  logic                     ring_data_valid;
  logic                     ring_active;
  logic                     ring_busy;
  logic                     ring_fifo_full;
  logic                     result_write;
  logic [7:0]               result_addr;
  logic [63:0]              result_data;
  logic                     result_grant;
  logic [63:0]              read_data;
  logic                     partial_quiet;
  logic                     done_valid;
  logic [JOB_BITS-1:0]      done_id;
  logic                     done_cut;
  logic [15:0]              done_column;
  logic [7:0]               done_count;
  logic                     cut_valid;
  logic [JOB_BITS-1:0]      cut_id;
  logic                     control_idle;
  logic                     row_b_valid;
  logic [24:0]              row_b_total;

  tile_control #(
    .MERGE_WAYS  (W),
    .JOB_BITS    (JOB_BITS),
    .JOBS        (JOBS),
    .DSP_CREDITS (spgemm_pkg::DSP_CREDITS)
  ) u_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .dsp_valid          (dsp_valid_q),
    .dsp_data           (dsp_data_q),
    .dsp_last           (dsp_last_q),
    .dsp_credit         (dsp_credit),
    .dsp_row_credit     (dsp_row_credit),
    .region_size_code   (region_size_q),
    .region_req         (par_region_req),
    .region_grant       (region_grant_q),
    .region_base_in     (region_base_q),
    .region_release     (par_region_release),
    .element_read       (element_read),
    .element_addr       (element_addr),
    .element_grant      (element_grant),
    .element_data_valid (element_data_valid),
    .read_data          (read_data),
    .store_write        (store_write),
    .store_addr         (store_addr),
    .store_data         (store_data),
    .store_grant        (store_grant),
    .partial_quiet      (partial_quiet),
    .launch_pending     (launch_pending),
    .launch_row         (launch_row),
    .launch_scale       (launch_scale),
    .launch_length      (launch_length),
    .launch_partial     (launch_partial),
    .launch_id          (launch_id),
    .launch_take        (launch_take),
    .job_output         (job_output),
    .job_row_end        (job_row_end),
    .job_row            (job_row),
    .bound_low          (bound_low),
    .bound_low_valid    (bound_low_valid),
    .bound_high         (bound_high),
    .bound_high_valid   (bound_high_valid),
    .ring_setup         (ring_setup),
    .ring_setup_used    (ring_setup_used),
    .ring_setup_start   (ring_setup_start),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .ring_busy          (ring_busy),
    .done_valid         (done_valid),
    .done_id            (done_id),
    .done_cut           (done_cut),
    .done_column        (done_column),
    .done_count         (done_count),
    .overflow           (perf_overflow),
    .overflow_row       (perf_overflow_row),
    .row_b_valid        (row_b_valid),
    .row_b_total        (row_b_total),
    .idle               (control_idle)
  );

  // --------------------------------------------------------------------------
  // Partial buffer port
  // --------------------------------------------------------------------------

  tile_partial #(
    .CREDITS (spgemm_pkg::PAR_CREDITS)
  ) u_partial (
    .clk                (clk),
    .rst_n              (reset_n),
    .element_read       (element_read),
    .element_addr       (element_addr),
    .element_grant      (element_grant),
    .ring_read          (ring_read),
    .ring_addr          (ring_base + ring_position),
    .ring_grant         (ring_grant),
    .result_write       (result_write),
    .result_addr        (result_addr),
    .result_data        (result_data),
    .result_grant       (result_grant),
    .store_write        (store_write),
    .store_addr         (store_addr),
    .store_data         (store_data),
    .store_grant        (store_grant),
    .credit_in          (par_credit_q),
    .read_valid_in      (par_rd_valid_q),
    .read_data_in       (par_rd_data_q),
    .req_valid          (par_req_valid),
    .req_write          (par_req_write),
    .req_addr           (par_req_addr),
    .req_data           (par_req_data),
    .element_data_valid (element_data_valid),
    .ring_data_valid    (ring_data_valid),
    .read_data          (read_data),
    .quiet              (partial_quiet)
  );

  // --------------------------------------------------------------------------
  // Ways
  // --------------------------------------------------------------------------

  logic [W-1:0]          fetch_request;
  logic [W-1:0][15:0]    fetch_row;
  logic [W-1:0][15:0]    fetch_index;
  logic [W-1:0][2:0]     fetch_entry;
  logic [W-1:0]          fetch_grant;
  logic [W-1:0][3:0]     fetch_level;
  logic [STREAMS-1:0]    stream_valid;
  logic [STREAMS-1:0][65:0] stream_head;
  logic [STREAMS-1:0]    stream_pop;

  // Window checks of the entry being written, one for cache answers and one
  // for ring reads
  logic [W-1:0][JOB_BITS-1:0] answer_job;
  logic [JOB_BITS-1:0]        ring_job;
  logic [JOB_BITS-1:0]        answer_id;
  logic [15:0]                answer_column;
  logic [15:0]                ring_column;
  logic                       answer_below;
  logic                       answer_above;
  logic                       ring_below;
  logic                       ring_above;

  assign answer_id     = answer_job[rsp_way_q];
  assign answer_column = rsp_data_q[31:16];
  assign ring_column   = read_data[47:32];
  assign answer_below  = bound_low_valid[answer_id] && (answer_column <= bound_low[answer_id]);
  assign answer_above  = bound_high_valid[answer_id] && (answer_column > bound_high[answer_id]);
  assign ring_below    = bound_low_valid[ring_job] && (ring_column <= bound_low[ring_job]);
  assign ring_above    = bound_high_valid[ring_job] && (ring_column > bound_high[ring_job]);

  for (genvar w = 0; w < W; w++) begin : g_way
    logic                way_ring_request;
    logic [JOB_BITS-1:0] way_ring_job;
    logic [7:0]  way_ring_position;
    logic        way_ring_active;
    logic        way_ring_busy;
    logic        way_ring_full;

    tile_way #(
      .PARTIAL  (w == 0),
      .JOB_BITS (JOB_BITS)
    ) u_way (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .job_pending      (launch_pending[w]),
      .job_row          (launch_row[w]),
      .job_scale        (launch_scale[w]),
      .job_length       (launch_length[w]),
      .job_partial      (launch_partial),
      .job_id           (launch_id),
      .job_take         (launch_take[w]),
      .answer_job       (answer_job[w]),
      .answer_below     (answer_below),
      .answer_above     (answer_above),
      .ring_job         (way_ring_job),
      .ring_below       (ring_below),
      .ring_above       (ring_above),
      .cut_valid        (cut_valid),
      .cut_id           (cut_id),
      .fetch_request    (fetch_request[w]),
      .fetch_row        (fetch_row[w]),
      .fetch_index      (fetch_index[w]),
      .fetch_entry      (fetch_entry[w]),
      .fetch_grant      (fetch_grant[w]),
      .fetch_level      (fetch_level[w]),
      .answer_write     (rsp_valid_q && rsp_ok_q && (rsp_way_q == WAY_BITS'(w))),
      .answer_entry     (rsp_entry_q),
      .answer_data      (rsp_data_q),
      .ring_size        (ring_size),
      .ring_request     (way_ring_request),
      .ring_position    (way_ring_position),
      .ring_grant       ((w == 0) && ring_grant),
      .ring_data_valid  ((w == 0) && ring_data_valid),
      .ring_data        (read_data),
      .ring_active      (way_ring_active),
      .ring_busy        (way_ring_busy),
      .ring_fifo_full   (way_ring_full),
      .stream_valid     (stream_valid[w]),
      .stream_head      (stream_head[w]),
      .stream_pop       (stream_pop[w])
    );

    if (w == 0) begin : g_ring
      assign ring_read      = way_ring_request;
      assign ring_position  = way_ring_position;
      assign ring_active    = way_ring_active;
      assign ring_busy      = way_ring_busy;
      assign ring_fifo_full = way_ring_full;
      assign ring_job       = way_ring_job;
    end
  end

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  logic fetch_busy;

  tile_fetch #(
    .MERGE_WAYS (W)
  ) u_fetch (
    .clk          (clk),
    .rst_n        (reset_n),
    .way_request  (fetch_request),
    .way_row      (fetch_row),
    .way_index    (fetch_index),
    .way_entry    (fetch_entry),
    .way_level    (fetch_level),
    .way_grant    (fetch_grant),
    .answer_valid (rsp_valid_q),
    .answer_ok    (rsp_ok_q),
    .req_valid    (req_valid),
    .req_line     (req_line),
    .req_word     (req_word),
    .req_way      (req_way),
    .req_entry    (req_entry),
    .busy         (fetch_busy)
  );

  // --------------------------------------------------------------------------
  // Merge tree: leaves paired in way order, an odd stream passes up a level.
  // Nodes that take a leaf scale it on the way in.
  // --------------------------------------------------------------------------

  function automatic int child_stream(input int node, input int side);
    int level [2*W];
    int level_count;
    int next [2*W];
    int next_count;
    int node_number;
    int result;
    for (int i = 0; i < W; i++) begin
      level[i] = i;
    end
    level_count = W;
    node_number = 0;
    result      = -1;
    while (level_count > 1) begin
      next_count = 0;
      for (int i = 0; i + 1 < level_count; i += 2) begin
        if (node_number == node) begin
          result = (side == 0) ? level[i] : level[i+1];
        end
        next[next_count] = W + node_number;
        next_count       = next_count + 1;
        node_number      = node_number + 1;
      end
      if (level_count % 2 == 1) begin
        next[next_count] = level[level_count-1];
        next_count       = next_count + 1;
      end
      for (int i = 0; i < next_count; i++) begin
        level[i] = next[i];
      end
      level_count = next_count;
    end
    return result;
  endfunction

  for (genvar n = 0; n < W - 1; n++) begin : g_node
    localparam int LEFT  = child_stream(n, 0);
    localparam int RIGHT = child_stream(n, 1);

    tile_node #(
      .RAW ((LEFT < W) || (RIGHT < W))
    ) u_node (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .left_valid  (stream_valid[LEFT]),
      .left_head   (stream_head[LEFT]),
      .left_pop    (stream_pop[LEFT]),
      .right_valid (stream_valid[RIGHT]),
      .right_head  (stream_head[RIGHT]),
      .right_pop   (stream_pop[RIGHT]),
      .out_valid   (stream_valid[W+n]),
      .out_head    (stream_head[W+n]),
      .out_pop     (stream_pop[W+n])
    );
  end

  // --------------------------------------------------------------------------
  // Sink
  // --------------------------------------------------------------------------

  logic sink_holding;

  tile_sink #(
    .JOB_BITS    (JOB_BITS),
    .JOBS        (JOBS),
    .OUT_CREDITS (spgemm_pkg::OUT_CREDITS)
  ) u_sink (
    .clk                (clk),
    .rst_n              (reset_n),
    .root_valid         (stream_valid[STREAMS-1]),
    .root_head          ({stream_head[STREAMS-1][65:49], stream_head[STREAMS-1][32:1]}),
    .root_pop           (stream_pop[STREAMS-1]),
    .job_output         (job_output),
    .job_row_end        (job_row_end),
    .job_row            (job_row),
    .ring_setup         (ring_setup),
    .ring_setup_used    (ring_setup_used),
    .ring_setup_start   (ring_setup_start),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .ring_read_issue    (ring_grant),
    .ring_reader_active (ring_active),
    .ring_reader_full   (ring_fifo_full),
    .result_write       (result_write),
    .result_addr        (result_addr),
    .result_data        (result_data),
    .result_grant       (result_grant),
    .cut_valid          (cut_valid),
    .cut_id             (cut_id),
    .done_valid         (done_valid),
    .done_id            (done_id),
    .done_cut           (done_cut),
    .done_column        (done_column),
    .done_count         (done_count),
    .out_credit_in      (out_credit_q),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_keep           (out_keep),
    .out_last           (out_last),
    .holding            (sink_holding)
  );

  // --------------------------------------------------------------------------
  // Events and status
  // --------------------------------------------------------------------------

  // A row adds the lengths of all its B rows when its passes begin, and the
  // pulses drain them one a cycle. Every B element takes a fetch cycle, so
  // the count is complete when the row ends.
  logic [25:0] b_backlog;

  // Region count announcement: after reset and after every change of the
  // region size, one pulse per region of the group on dsp_multi_done
  logic       size_known;
  logic [1:0] size_seen;
  logic [2:0] announce_left;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      size_known    <= 1'b0;
      size_seen     <= 2'd2;
      announce_left <= 3'd0;
    end else if (!size_known || region_size_q != size_seen) begin
      size_known    <= 1'b1;
      size_seen     <= region_size_q;
      announce_left <= (region_size_q == 2'd0) ? 3'd4 : (region_size_q == 2'd1) ? 3'd2 : 3'd1;
    end else if (announce_left != 3'd0) begin
      announce_left <= announce_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_backlog      <= 26'd0;
      perf_b_elem    <= 1'b0;
      perf_retry     <= 1'b0;
      perf_hit       <= 1'b0;
      dsp_multi_done <= 1'b0;
      dsp_idle       <= 1'b0;
    end else begin
      b_backlog      <= b_backlog + (row_b_valid ? {1'b0, row_b_total} : 26'd0) - {25'd0, b_backlog != 26'd0};
      perf_b_elem    <= b_backlog != 26'd0;
      perf_retry     <= rsp_valid_q && !rsp_ok_q;
      perf_hit       <= rsp_valid_q && rsp_ok_q;
      dsp_multi_done <= par_region_release || (announce_left != 3'd0);
      dsp_idle       <= control_idle && !fetch_busy && !sink_holding && (b_backlog == 26'd0);
    end
  end

endmodule
