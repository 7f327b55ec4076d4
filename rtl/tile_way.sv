// ----------------------------------------------------------------------------
// tile_way.sv  One merge way: fetch state, input FIFO and leaf
// ----------------------------------------------------------------------------

module tile_way #(
  parameter bit PARTIAL  = 1'b0,
  parameter int JOB_BITS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Job hand-over from the launch stage
  input  logic                         job_pending,
  input  logic [15:0]                  job_row,
  input  logic [15:0]                  job_scale,
  input  logic [15:0]                  job_length,
  input  logic                         job_partial,
  input  logic [JOB_BITS-1:0]          job_id,
  output logic                         job_take,

  // Column window checks, made once for all ways
  output logic [JOB_BITS-1:0]          answer_job,
  input  logic                         answer_below,
  input  logic                         answer_above,
  output logic [JOB_BITS-1:0]          ring_job,
  input  logic                         ring_below,
  input  logic                         ring_above,

  // Early end of a pass
  input  logic                         cut_valid,
  input  logic [JOB_BITS-1:0]          cut_id,

  // Cache requests and answers
  output logic                         fetch_request,
  output logic [15:0]                  fetch_row,
  output logic [15:0]                  fetch_index,
  output logic [2:0]                   fetch_entry,
  input  logic                         fetch_grant,
  output logic [3:0]                   fetch_level,
  input  logic                         answer_write,
  input  logic [2:0]                   answer_entry,
  input  logic [31:0]                  answer_data,

  // Partial row reads from the ring
  input  logic [7:0]                   ring_size,
  output logic                         ring_request,
  output logic [7:0]                   ring_position,
  input  logic                         ring_grant,
  input  logic                         ring_data_valid,
  input  logic [63:0]                  ring_data,
  output logic                         ring_active,
  output logic                         ring_busy,
  output logic                         ring_fifo_full,

  // Unscaled stream to the first tree node
  output logic                         stream_valid,
  output logic [65:0]                  stream_head,
  input  logic                         stream_pop
);

  localparam int DATA_BITS = PARTIAL ? 48 : 32;

  // Fetch slot
  logic        fetch_active;
  logic [15:0] fetch_row_q;
  logic [15:0] fetch_index_q;
  logic [15:0] fetch_remain;
  logic        fetch_slot;
  logic        fetch_partial;

  // Job queue, one entry per job between fetch and leaf
  logic [1:0]                 queue_valid;
  logic [1:0][15:0]           queue_scale;
  logic [1:0][JOB_BITS-1:0]   queue_id;
  logic [1:0]                 queue_partial;
  logic                       queue_push;
  logic                       queue_leaf;

  // Input FIFO state
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  fill_ptr;
  logic [3:0]  count;
  logic [7:0]  filled;
  logic [7:0]  tag;
  logic [7:0]  below;
  logic [7:0]  above;
  logic [3:0]  reads_out;

  // Leaf state
  logic        leaf_ended;
  logic        leaf_cut;

  // Job hand-over
  assign job_take = job_pending && !fetch_active && !queue_valid[queue_push] && (reads_out == 4'd0);

  // Requests
  logic allocate;
  logic full;

  assign full           = count[3];
  assign fetch_request  = fetch_active && !fetch_partial && !full;
  assign fetch_row      = fetch_row_q;
  assign fetch_index    = fetch_index_q;
  assign fetch_entry    = write_ptr;
  assign fetch_level    = count;
  assign ring_request   = PARTIAL && fetch_active && fetch_partial && !full;
  assign ring_position  = fetch_index_q[7:0];
  assign allocate       = fetch_grant || ring_grant;
  assign ring_active    = PARTIAL && fetch_active && fetch_partial;
  assign ring_busy      = ring_active || (reads_out != 4'd0);
  assign ring_fifo_full = full;

  // Input FIFO storage
  logic                 store_write;
  logic [2:0]           store_addr;
  logic [DATA_BITS-1:0] store_data;
  logic [DATA_BITS-1:0] head_data;

  if (PARTIAL) begin : g_wide
    assign store_write = answer_write || ring_data_valid;
    assign store_addr  = ring_data_valid ? fill_ptr : answer_entry;
    assign store_data  = ring_data_valid ? ring_data[47:0] : {answer_data[31:16], 16'd0, answer_data[15:0]};
  end else begin : g_narrow
    assign store_write = answer_write;
    assign store_addr  = answer_entry;
    assign store_data  = answer_data;
  end

  tile_regfile #(
    .DEPTH (8),
    .WIDTH (DATA_BITS)
  ) u_input (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_en   (store_write),
    .write_addr (store_addr),
    .write_data (store_data),
    .read_addr  (read_ptr),
    .read_data  (head_data)
  );

  // Window flags, set as each entry is written so that the tree sees no
  // column compare on its read path
  logic store_below;
  logic store_above;

  assign answer_job  = queue_id[tag[answer_entry]];
  assign ring_job    = queue_id[tag[fill_ptr]];
  assign store_below = (PARTIAL && ring_data_valid) ? ring_below : answer_below;
  assign store_above = (PARTIAL && ring_data_valid) ? ring_above : answer_above;

  // Leaf view of the head entry
  logic                leaf_valid;
  logic [JOB_BITS-1:0] leaf_id;
  logic [15:0]         leaf_scale;
  logic                leaf_partial;
  logic                head_mine;
  logic                head_ready;
  logic                fetch_on_leaf;
  logic                natural_end;
  logic [15:0]         head_column;
  logic [31:0]         head_value;
  logic                cut_leaf;
  logic                stop;
  logic                live;
  logic                present_end;
  logic                present_element;

  assign leaf_valid      = queue_valid[queue_leaf];
  assign leaf_id         = queue_id[queue_leaf];
  assign leaf_scale      = queue_scale[queue_leaf];
  assign leaf_partial    = queue_partial[queue_leaf];
  assign head_mine       = (count != 4'd0) && (tag[read_ptr] == queue_leaf);
  assign head_ready      = head_mine && filled[read_ptr];
  assign fetch_on_leaf   = fetch_active && (fetch_slot == queue_leaf);
  assign natural_end     = !fetch_on_leaf && !head_mine;
  assign head_column     = head_data[DATA_BITS-1 -: 16];
  assign head_value      = PARTIAL ? head_data[31:0] : {16'd0, head_data[15:0]};
  assign cut_leaf        = leaf_cut || (cut_valid && (cut_id == leaf_id));
  assign stop            = cut_leaf || (head_ready && above[read_ptr]);
  assign live            = leaf_valid && !leaf_ended;
  assign present_end     = live && (natural_end || stop);
  assign present_element = live && !natural_end && !stop && head_ready && !below[read_ptr];

  assign stream_valid = present_end || present_element;
  assign stream_head  = {present_end, head_column, leaf_scale, head_value, leaf_partial};

  // Leaf decision
  logic pop;
  logic retire;
  logic set_ended;
  logic skip;
  logic drain;

  assign skip      = live && !natural_end && !stop && head_ready && below[read_ptr];
  assign drain     = leaf_valid && leaf_ended && head_ready;
  assign pop       = skip || drain || (stream_pop && present_element);
  assign retire    = (stream_pop && present_end && natural_end) || (leaf_valid && leaf_ended && natural_end);
  assign set_ended = stream_pop && present_end && !natural_end;

  // Fetch stops when its job is cut or its leaf has passed the window
  logic stop_fetch;

  assign stop_fetch = (present_end && stop && fetch_on_leaf)
                   || (cut_valid && fetch_active && (queue_id[fetch_slot] == cut_id));

  // Fetch and job queue state
  logic [7:0] ring_next;

  assign ring_next = (fetch_index_q[7:0] + 8'd1 == ring_size) ? 8'd0 : fetch_index_q[7:0] + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active  <= 1'b0;
      fetch_row_q   <= 16'd0;
      fetch_index_q <= 16'd0;
      fetch_remain  <= 16'd0;
      fetch_slot    <= 1'b0;
      fetch_partial <= 1'b0;
      queue_valid   <= 2'b00;
      queue_push    <= 1'b0;
      queue_leaf    <= 1'b0;
      leaf_ended    <= 1'b0;
      leaf_cut      <= 1'b0;
    end else begin
      if (job_take) begin
        fetch_active            <= job_length != 16'd0;
        fetch_row_q             <= job_row;
        fetch_index_q           <= (PARTIAL && job_partial) ? job_row : 16'd0;
        fetch_remain            <= job_length;
        fetch_slot              <= queue_push;
        fetch_partial           <= PARTIAL && job_partial;
        queue_valid[queue_push] <= 1'b1;
        queue_push              <= !queue_push;
      end else begin
        if (allocate) begin
          fetch_index_q <= fetch_partial ? {8'd0, ring_next} : fetch_index_q + 16'd1;
          fetch_remain  <= fetch_remain - 16'd1;
          if (fetch_remain == 16'd1) begin
            fetch_active <= 1'b0;
          end
        end
        if (stop_fetch) begin
          fetch_active <= 1'b0;
        end
      end
      if (retire) begin
        queue_valid[queue_leaf] <= 1'b0;
        queue_leaf              <= !queue_leaf;
        leaf_ended              <= 1'b0;
        leaf_cut                <= 1'b0;
      end else begin
        if (set_ended) begin
          leaf_ended <= 1'b1;
        end
        if (cut_valid && leaf_valid && (cut_id == leaf_id)) begin
          leaf_cut <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      queue_scale[queue_push]   <= job_scale;
      queue_id[queue_push]      <= job_id;
      queue_partial[queue_push] <= PARTIAL && job_partial;
    end
  end

  // Input FIFO pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      fill_ptr  <= 3'd0;
      count     <= 4'd0;
      filled    <= 8'd0;
      tag       <= 8'd0;
      below     <= 8'd0;
      above     <= 8'd0;
      reads_out <= 4'd0;
    end else begin
      if (allocate) begin
        write_ptr         <= write_ptr + 3'd1;
        filled[write_ptr] <= 1'b0;
        tag[write_ptr]    <= fetch_slot;
      end
      if (answer_write) begin
        filled[answer_entry] <= 1'b1;
      end
      if (store_write) begin
        below[store_addr] <= store_below;
        above[store_addr] <= store_above;
      end
      // Ring reads return in order into the entries allocated after the take
      if (job_take) begin
        fill_ptr <= write_ptr;
      end else if (PARTIAL && ring_data_valid) begin
        fill_ptr <= fill_ptr + 3'd1;
      end
      if (PARTIAL && ring_data_valid) begin
        filled[fill_ptr] <= 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count     <= count + {3'd0, allocate} - {3'd0, pop};
      reads_out <= reads_out + {3'd0, ring_grant} - {3'd0, PARTIAL && ring_data_valid};
    end
  end

endmodule
