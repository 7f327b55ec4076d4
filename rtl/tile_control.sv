// ----------------------------------------------------------------------------
// tile_control.sv  Row intake, pass sequencing, windows and regions
// ----------------------------------------------------------------------------

module tile_control #(
  parameter int MERGE_WAYS  = 8,
  parameter int JOB_BITS    = 2,
  parameter int JOBS        = 4,
  parameter int DSP_CREDITS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Dispatcher port registers
  input  logic                              dsp_valid,
  input  logic [63:0]                       dsp_data,
  input  logic                              dsp_last,
  output logic                              dsp_credit,
  output logic                              dsp_row_credit,

  // Region of the group buffer
  input  logic [1:0]                        region_size_code,
  output logic                              region_req,
  input  logic                              region_grant,
  input  logic [7:0]                        region_base_in,
  output logic                              region_release,

  // Partial buffer accesses
  output logic                              element_read,
  output logic [7:0]                        element_addr,
  input  logic                              element_grant,
  input  logic                              element_data_valid,
  input  logic [63:0]                       read_data,
  output logic                              store_write,
  output logic [7:0]                        store_addr,
  output logic [63:0]                       store_data,
  input  logic                              store_grant,
  input  logic                              partial_quiet,

  // Launch stage
  output logic [MERGE_WAYS-1:0]             launch_pending,
  output logic [MERGE_WAYS-1:0][15:0]       launch_row,
  output logic [MERGE_WAYS-1:0][15:0]       launch_scale,
  output logic [MERGE_WAYS-1:0][15:0]       launch_length,
  output logic                              launch_partial,
  output logic [JOB_BITS-1:0]               launch_id,
  input  logic [MERGE_WAYS-1:0]             launch_take,

  // Jobs in flight
  output logic [JOBS-1:0]                   job_output,
  output logic [JOBS-1:0]                   job_row_end,
  output logic [JOBS-1:0][15:0]             job_row,
  output logic [JOBS-1:0][15:0]             bound_low,
  output logic [JOBS-1:0]                   bound_low_valid,
  output logic [JOBS-1:0][15:0]             bound_high,
  output logic [JOBS-1:0]                   bound_high_valid,

  // Ring
  output logic                              ring_setup,
  output logic [7:0]                        ring_setup_used,
  output logic [7:0]                        ring_setup_start,
  output logic [7:0]                        ring_base,
  output logic [7:0]                        ring_size,
  input  logic                              ring_busy,

  // Pass end from the sink
  input  logic                              done_valid,
  input  logic [JOB_BITS-1:0]               done_id,
  input  logic                              done_cut,
  input  logic [15:0]                       done_column,
  input  logic [7:0]                        done_count,

  output logic                              overflow,
  output logic [15:0]                       overflow_row,
  output logic                              row_b_valid,
  output logic [24:0]                       row_b_total,
  output logic                              idle
);

  localparam int W         = MERGE_WAYS;
  localparam int SLOTS     = MERGE_WAYS - 1;
  localparam int WAY_BITS  = $clog2(MERGE_WAYS);
  localparam int POS_BITS  = $clog2(MERGE_WAYS + 1);

  typedef enum logic [3:0] {
    ST_ROW,
    ST_SINGLE,
    ST_DROP,
    ST_EMPTY,
    ST_FLUSH,
    ST_READ,
    ST_WAIT,
    ST_FINAL,
    ST_FINAL_WAIT
  } state_t;

  typedef enum logic [1:0] {
    REGION_NONE,
    REGION_ASK,
    REGION_HELD
  } region_t;

  state_t  state;
  region_t region;

  // --------------------------------------------------------------------------
  // Intake FIFO
  // --------------------------------------------------------------------------

  logic [2:0]  intake_write_ptr;
  logic [2:0]  intake_read_ptr;
  logic [3:0]  intake_count;
  logic [64:0] intake_head;
  logic        intake_pop;
  logic        head_valid;
  logic        head_last;
  logic [15:0] head_row;
  logic [47:0] head_element;
  logic [15:0] head_length;

  tile_regfile #(
    .DEPTH (DSP_CREDITS),
    .WIDTH (65)
  ) u_intake (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_en   (dsp_valid),
    .write_addr (intake_write_ptr),
    .write_data ({dsp_last, dsp_data}),
    .read_addr  (intake_read_ptr),
    .read_data  (intake_head)
  );

  assign head_valid   = intake_count != 4'd0;
  assign head_last    = intake_head[64];
  assign head_row     = intake_head[63:48];
  assign head_element = intake_head[47:0];
  assign head_length  = intake_head[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_write_ptr <= 3'd0;
      intake_read_ptr  <= 3'd0;
      intake_count     <= 4'd0;
      dsp_credit       <= 1'b0;
    end else begin
      if (dsp_valid) begin
        intake_write_ptr <= intake_write_ptr + 3'd1;
      end
      if (intake_pop) begin
        intake_read_ptr <= intake_read_ptr + 3'd1;
      end
      intake_count <= intake_count + {3'd0, dsp_valid} - {3'd0, intake_pop};
      dsp_credit   <= intake_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Row state
  // --------------------------------------------------------------------------

  logic [15:0]         row;
  logic [POS_BITS-1:0] position;
  logic [POS_BITS-1:0] row_count;
  logic                multi;
  logic [8:0]          stored;
  logic [8:0]          next_stored;
  logic [8:0]          region_entries;
  logic [7:0]          region_base;
  logic [47:0]         spare;

  // Region release
  logic                release_wait;
  logic                release_way0;
  logic                way0_taken;
  logic                release_now;

  // Store buffer
  logic                store_valid;
  logic [7:0]          store_offset;

  // Column window
  logic [15:0]         window_low;
  logic                window_low_valid;
  logic [15:0]         window_high;
  logic                window_high_valid;

  // Passes
  logic [7:0]          prev_start;
  logic [7:0]          prev_length;
  logic [7:0]          pass_start;
  logic [JOB_BITS-1:0] wait_id;
  logic [3:0]          read_count;
  logic [3:0]          read_issued;
  logic [3:0]          read_returned;
  logic                read_first;
  logic                reading;


  // Early launch: the next pass is launched while the running one ends,
  // with way 0 held back until the running pass reports its length
  logic                pass_safe;
  logic [8:0]          fill_sum;
  logic [8:0]          launched_sum;
  logic                defer_valid;
  logic                defer_final;
  logic                defer_fire;
  logic [JOB_BITS-1:0] defer_id;
  logic                defer_done;

  // Jobs
  logic [JOB_BITS-1:0] next_id;
  logic [JOB_BITS:0]   in_flight;
  logic                launch_free;
  logic                launch_ok;

  assign launch_free = (launch_pending == '0) && !defer_valid && !defer_fire;
  assign launch_ok   = launch_free && (in_flight != (JOB_BITS + 1)'(JOBS));

  // Selection
  logic [SLOTS-1:0][47:0] slot;
  logic [47:0]            shortest;
  logic [15:0]            shortest_length;
  logic                   select_ready;
  logic                   select_clear;
  logic                   select_append;
  logic                   select_replace;

  tile_select #(
    .SLOTS (SLOTS)
  ) u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (select_clear),
    .append          (select_append),
    .replace         (select_replace),
    .element         (head_element),
    .slot            (slot),
    .shortest        (shortest),
    .shortest_length (shortest_length),
    .ready           (select_ready)
  );

  // --------------------------------------------------------------------------
  // Row decisions
  // --------------------------------------------------------------------------

  logic [8:0] stored_limit;
  logic       row_start;
  logic       take_single;
  logic       go_multi;
  logic       take_multi;
  logic       replace_shortest;
  logic       abandon;
  logic       drop;
  logic       launch_single;
  logic       launch_empty;
  logic       launch_pass;
  logic       launch_final;
  logic       last_window;
  logic       begin_passes;

  assign region_entries   = 9'd64 << region_size_code;
  assign stored_limit     = region_entries - 9'd1;
  assign row_start        = position == '0;
  assign replace_shortest = head_length > shortest_length;

  always_comb begin
    take_single      = 1'b0;
    go_multi         = 1'b0;
    take_multi       = 1'b0;
    abandon          = 1'b0;
    drop             = 1'b0;
    select_clear     = 1'b0;
    select_append    = 1'b0;
    select_replace   = 1'b0;
    if ((state == ST_ROW) && head_valid) begin
      if (!multi) begin
        if (position < POS_BITS'(W - 1)) begin
          take_single   = 1'b1;
          select_clear  = row_start;
          select_append = 1'b1;
        end else if (head_last) begin
          take_single = 1'b1;
        end else begin
          go_multi = 1'b1;
        end
      end else if (select_ready && (!store_valid || store_grant)) begin
        if (stored == stored_limit) begin
          abandon = 1'b1;
        end else begin
          take_multi     = 1'b1;
          select_replace = replace_shortest;
        end
      end
    end
    if ((state == ST_DROP) && head_valid) begin
      drop = 1'b1;
    end
  end

  assign intake_pop = take_single || take_multi || abandon || drop;

  // Launches
  assign launch_single = (state == ST_SINGLE) && launch_ok;
  assign launch_empty  = (state == ST_EMPTY) && launch_ok && !store_valid;
  assign launch_pass   = (state == ST_READ) && reading && (read_returned == read_count) && launch_ok;
  assign launch_final  = (state == ST_FINAL) && launch_ok;
  assign last_window   = !window_high_valid;

  // A pass writes no more columns than its B rows and the partial row that it
  // reads hold. When they fit the ring, the pass is never cut, so the next
  // pass or the final pass can be launched before it ends.
  logic running_done;
  logic early_ready;
  logic early_pass;
  logic early_final;
  logic launch_pass_any;
  logic launch_final_any;

  assign running_done     = done_valid && (done_id == wait_id);
  assign early_ready      = (state == ST_WAIT) && pass_safe && !defer_valid && !defer_fire && !running_done && launch_ok;
  assign early_pass       = early_ready && reading && (read_returned == read_count);
  assign early_final      = early_ready && !reading && (next_stored == stored);
  assign launch_pass_any  = launch_pass || early_pass;
  assign launch_final_any = launch_final || early_final;
  assign defer_done       = defer_valid && done_valid && (done_id == defer_id);
  assign begin_passes  = (state == ST_FLUSH) && !store_valid;

  // --------------------------------------------------------------------------
  // Pass sizes
  // --------------------------------------------------------------------------

  logic [8:0] stored_left;
  logic [3:0] pass_elements;
  logic [7:0] ring_entries;
  logic [8:0] chain_end;
  logic [7:0] chain_start;

  assign stored_left  = stored - next_stored;
  assign chain_end    = {1'b0, prev_start} + {1'b0, prev_length};
  assign chain_start  = (chain_end >= {1'b0, ring_entries}) ? 8'(chain_end - {1'b0, ring_entries}) : chain_end[7:0];

  always_comb begin
    if (next_stored == 9'd0) begin
      pass_elements = (stored_left > 9'(W)) ? 4'(W) : 4'(stored_left);
    end else begin
      pass_elements = (stored_left > 9'(W - 1)) ? 4'(W - 1) : 4'(stored_left);
    end
  end

  assign element_read = ((state == ST_READ) || (state == ST_WAIT)) && reading && (read_issued != read_count);
  assign element_addr = region_base + 8'(stored_limit - next_stored - {5'd0, read_issued});

  function automatic logic [8:0] sum_limit(input logic [8:0] value);
    return value[8] ? 9'd256 : value;
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic row_done;

  assign row_done = launch_single || launch_empty || (launch_final_any && last_window);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= ST_ROW;
      position          <= '0;
      row_count         <= '0;
      multi             <= 1'b0;
      stored            <= 9'd0;
      next_stored       <= 9'd0;
      window_low_valid  <= 1'b0;
      window_high_valid <= 1'b0;
      reading           <= 1'b0;
      read_issued       <= 4'd0;
      read_returned     <= 4'd0;
      read_count        <= 4'd0;
      read_first        <= 1'b0;
      prev_start        <= 8'd0;
      prev_length       <= 8'd0;
      pass_start        <= 8'd0;
      ring_entries      <= 8'd0;
      overflow          <= 1'b0;
      dsp_row_credit    <= 1'b0;
    end else begin
      overflow       <= abandon;
      dsp_row_credit <= row_done;
      case (state)
        ST_ROW: begin
          if (take_single) begin
            row_count <= position + POS_BITS'(1);
            if (head_last) begin
              state <= ST_SINGLE;
            end else begin
              position <= position + POS_BITS'(1);
            end
          end else if (go_multi) begin
            multi  <= 1'b1;
            stored <= 9'd0;
          end else if (abandon) begin
            state <= head_last ? ST_EMPTY : ST_DROP;
          end else if (take_multi) begin
            stored <= stored + 9'd1;
            if (head_last) begin
              state <= ST_FLUSH;
            end
          end
        end
        ST_SINGLE: begin
          if (launch_single) begin
            state    <= ST_ROW;
            position <= '0;
          end
        end
        ST_DROP: begin
          if (drop && head_last) begin
            state <= ST_EMPTY;
          end
        end
        ST_EMPTY: begin
          if (launch_empty) begin
            state    <= ST_ROW;
            position <= '0;
            multi    <= 1'b0;
          end
        end
        ST_FLUSH: begin
          if (begin_passes) begin
            state             <= ST_READ;
            ring_entries      <= 8'(region_entries - stored);
            next_stored       <= 9'd0;
            prev_start        <= 8'd0;
            prev_length       <= 8'd0;
            window_low_valid  <= 1'b0;
            window_high_valid <= 1'b0;
          end
        end
        ST_READ: begin
          if (!reading) begin
            if (next_stored == stored) begin
              state <= ST_FINAL;
            end else if (launch_free) begin
              reading       <= 1'b1;
              read_count    <= pass_elements;
              read_first    <= next_stored == 9'd0;
              read_issued   <= 4'd0;
              read_returned <= 4'd0;
            end
          end else begin
            if (element_grant) begin
              read_issued <= read_issued + 4'd1;
            end
            if (element_data_valid) begin
              read_returned <= read_returned + 4'd1;
            end
            if (launch_pass) begin
              reading     <= 1'b0;
              next_stored <= next_stored + {5'd0, read_count};
              pass_start  <= read_first ? 8'd0 : chain_start;
              wait_id     <= next_id;
              state       <= ST_WAIT;
            end
          end
        end
        ST_WAIT: begin
          // The next pass reads its elements into the launch stage while
          // this one runs
          if (!reading && launch_free && (next_stored != stored)) begin
            reading       <= 1'b1;
            read_count    <= pass_elements;
            read_first    <= 1'b0;
            read_issued   <= 4'd0;
            read_returned <= 4'd0;
          end
          if (reading && element_grant) begin
            read_issued <= read_issued + 4'd1;
          end
          if (reading && element_data_valid) begin
            read_returned <= read_returned + 4'd1;
          end
          if (early_pass) begin
            reading     <= 1'b0;
            next_stored <= next_stored + {5'd0, read_count};
          end
          if (early_final) begin
            wait_id <= next_id;
            if (last_window) begin
              state    <= ST_ROW;
              position <= '0;
              multi    <= 1'b0;
            end else begin
              state <= ST_FINAL_WAIT;
            end
          end
          if (defer_valid) begin
            if (defer_done) begin
              wait_id <= defer_id + JOB_BITS'(1);
            end
          end else if (running_done) begin
            prev_start  <= pass_start;
            prev_length <= done_count;
            if (done_cut) begin
              window_high       <= done_column;
              window_high_valid <= 1'b1;
            end
            state <= ST_READ;
          end
        end
        ST_FINAL: begin
          if (launch_final) begin
            wait_id <= next_id;
            if (last_window) begin
              state    <= ST_ROW;
              position <= '0;
              multi    <= 1'b0;
            end else begin
              state <= ST_FINAL_WAIT;
            end
          end
        end
        ST_FINAL_WAIT: begin
          if (done_valid && (done_id == wait_id)) begin
            window_low        <= window_high;
            window_low_valid  <= 1'b1;
            window_high_valid <= 1'b0;
            next_stored       <= 9'd0;
            prev_start        <= 8'd0;
            prev_length       <= 8'd0;
            state             <= ST_READ;
          end
        end
        default: begin
          state <= ST_ROW;
        end
      endcase

      // Deferred way 0: the running pass has ended, so its partial row is
      // known. The next cycle hands it to way 0 and sets up the ring.
      if (defer_done) begin
        prev_start  <= pass_start;
        prev_length <= done_count;
      end
      if (defer_fire && !defer_final) begin
        pass_start <= chain_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_valid <= 1'b0;
      defer_final <= 1'b0;
      defer_fire  <= 1'b0;
      defer_id    <= '0;
      pass_safe   <= 1'b0;
      fill_sum    <= 9'd0;
      launched_sum <= 9'd0;
    end else begin
      defer_fire <= defer_done;
      if (early_pass || early_final) begin
        defer_valid <= 1'b1;
        defer_final <= early_final;
        defer_id    <= wait_id;
      end else if (defer_done) begin
        defer_valid <= 1'b0;
      end

      // B elements of the pass being read, limited at 256
      if (launch_pass || early_pass) begin
        fill_sum     <= 9'd0;
        launched_sum <= fill_sum;
      end else if (element_data_valid) begin
        fill_sum <= (read_data[15:8] != 8'd0) ? 9'd256 : sum_limit(fill_sum + {1'b0, read_data[7:0]});
      end
      if (launch_pass) begin
        pass_safe <= ({1'b0, ring_setup_used} + fill_sum) <= {1'b0, ring_entries};
      end else if (defer_fire && !defer_final) begin
        pass_safe <= ({1'b0, prev_length} + launched_sum) <= {1'b0, ring_entries};
      end
    end
  end

  // B elements of the row, reported when its passes begin. An abandoned row
  // reports none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_b_valid <= 1'b0;
    end else begin
      row_b_valid <= launch_single || begin_passes;
    end
  end

  always_ff @(posedge clk) begin
    if (take_single && row_start) begin
      row_b_total <= {9'd0, head_length};
    end else if (take_single || take_multi) begin
      row_b_total <= row_b_total + {9'd0, head_length};
    end
  end

  // Row number, spare element and overflow report
  always_ff @(posedge clk) begin
    if (intake_pop && row_start && !multi) begin
      row <= head_row;
    end
    if (take_single && (position == POS_BITS'(W - 1))) begin
      spare <= head_element;
    end
    if (abandon) begin
      overflow_row <= row;
    end
  end

  // --------------------------------------------------------------------------
  // Store buffer: elements that leave the selection, written from the top
  // of the region downwards
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      if (take_multi) begin
        store_valid <= 1'b1;
      end else if (store_grant) begin
        store_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_multi) begin
      store_data <= {row, replace_shortest ? shortest : head_element};
      store_offset <= 8'(stored_limit - stored);
    end
  end

  // The region may still belong to the row before until its release
  assign store_write = store_valid && (region == REGION_HELD) && !release_wait;
  assign store_addr  = region_base + store_offset;

  // --------------------------------------------------------------------------
  // Region
  // --------------------------------------------------------------------------

  assign release_now = release_wait && partial_quiet && (!release_way0 || (way0_taken && !ring_busy));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region         <= REGION_NONE;
      region_req     <= 1'b0;
      region_release <= 1'b0;
      region_base    <= 8'd0;
      release_wait   <= 1'b0;
      release_way0   <= 1'b0;
      way0_taken     <= 1'b0;
    end else begin
      region_release <= release_now;
      case (region)
        REGION_NONE: begin
          if (multi && !release_wait && (state == ST_ROW)) begin
            region         <= REGION_ASK;
            region_req     <= 1'b1;
          end
        end
        REGION_ASK: begin
          if (region_grant) begin
            region      <= REGION_HELD;
            region_req  <= 1'b0;
            region_base <= region_base_in;
          end
        end
        default: begin
          if (release_now) begin
            region <= REGION_NONE;
          end
        end
      endcase
      if (release_now) begin
        release_wait <= 1'b0;
        release_way0 <= 1'b0;
        way0_taken   <= 1'b0;
      end else if (launch_empty) begin
        release_wait <= 1'b1;
      end else if (launch_final_any && last_window) begin
        release_wait <= 1'b1;
        release_way0 <= 1'b1;
      end
      if (launch_take[0] && launch_partial && release_wait) begin
        way0_taken <= 1'b1;
      end
    end
  end

  assign ring_base = region_base;
  assign ring_size = ring_entries;

  // --------------------------------------------------------------------------
  // Launch stage
  // --------------------------------------------------------------------------

  logic launch_any;
  logic [WAY_BITS:0] fill_way;

  assign launch_any = launch_single || launch_empty || launch_pass_any || launch_final_any;
  assign fill_way   = (read_first ? '0 : (WAY_BITS + 1)'(1)) + (WAY_BITS + 1)'(read_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_pending <= '0;
      launch_partial <= 1'b0;
      launch_id      <= '0;
    end else begin
      for (int w = 0; w < W; w++) begin
        if (launch_any && !((w == 0) && (early_pass || early_final))) begin
          launch_pending[w] <= 1'b1;
        end else if ((w == 0) && defer_fire) begin
          launch_pending[w] <= 1'b1;
        end else if (launch_take[w]) begin
          launch_pending[w] <= 1'b0;
        end
      end
      if (launch_any) begin
        launch_partial <= launch_final_any || (launch_pass_any && !read_first);
        launch_id      <= next_id;
      end
    end
  end

  // Each slot is written whole; a slot that carries no element gets length 0
  for (genvar w = 0; w < W; w++) begin : g_launch
    logic        slot_write;
    logic [47:0] slot_next;
    logic [47:0] slot_value;
    logic        slot_clk;

    always_comb begin
      slot_write = 1'b0;
      slot_next  = '0;
      if (launch_single) begin
        slot_write = 1'b1;
        if (POS_BITS'(w) < row_count) begin
          slot_next = (w < SLOTS) ? slot[(w < SLOTS) ? w : 0] : spare;
        end
      end else if (launch_empty) begin
        slot_write = 1'b1;
      end else if (launch_final_any) begin
        if (w == 0) begin
          slot_write = launch_final;
          slot_next  = {8'd0, prev_start, 24'd0, prev_length};
        end else begin
          slot_write = 1'b1;
          slot_next  = slot[(w > 0) ? w - 1 : 0];
        end
      end else if (launch_pass_any) begin
        if ((w == 0) && !read_first) begin
          slot_write = launch_pass;
          slot_next  = {8'd0, prev_start, 24'd0, prev_length};
        end else if ((WAY_BITS + 1)'(w) >= fill_way) begin
          slot_write = 1'b1;
        end
      end else if ((w == 0) && defer_fire) begin
        slot_write = 1'b1;
        slot_next  = {8'd0, prev_start, 24'd0, prev_length};
      end else if (element_data_valid && ((WAY_BITS + 1)'(w) == fill_way)) begin
        slot_write = 1'b1;
        slot_next  = read_data[47:0];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= slot_next;
    end

    assign launch_row[w]    = slot_value[47:32];
    assign launch_scale[w]  = slot_value[31:16];
    assign launch_length[w] = slot_value[15:0];
  end

  // --------------------------------------------------------------------------
  // Job table
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_id   <= '0;
      in_flight <= '0;
    end else begin
      if (launch_any) begin
        next_id <= next_id + JOB_BITS'(1);
      end
      in_flight <= in_flight + (JOB_BITS + 1)'(launch_any) - (JOB_BITS + 1)'(done_valid);
    end
  end

  for (genvar j = 0; j < JOBS; j++) begin : g_job
    logic        entry_write;
    logic        entry_clk;
    logic [51:0] entry_value;

    assign entry_write = launch_any && (next_id == JOB_BITS'(j));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {!launch_pass_any,
                      launch_single || launch_empty || (launch_final_any && last_window),
                      row,
                      window_low,
                      window_low_valid && (launch_pass_any || launch_final_any),
                      window_high,
                      window_high_valid && (launch_pass_any || launch_final_any)};
    end

    assign job_output[j]       = entry_value[51];
    assign job_row_end[j]      = entry_value[50];
    assign job_row[j]          = entry_value[49:34];
    assign bound_low[j]        = entry_value[33:18];
    assign bound_low_valid[j]  = entry_value[17];
    assign bound_high[j]       = entry_value[16:1];
    assign bound_high_valid[j] = entry_value[0];
  end

  // Ring setup for the sink when a pass that writes the ring is launched
  assign ring_setup       = launch_pass || (defer_fire && !defer_final);
  assign ring_setup_used  = read_first ? 8'd0 : prev_length;
  assign ring_setup_start = read_first ? 8'd0 : chain_start;

  assign idle = (state == ST_ROW) && row_start && !multi && (intake_count == 4'd0) && !dsp_valid
             && (in_flight == '0) && (region == REGION_NONE) && !store_valid && !release_wait;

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

  // A pass with a launch behind it is never cut
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(dsp_valid && (intake_count == 4'(DSP_CREDITS)) && !intake_pop));
      assert (!(defer_done && done_cut));
    end
  end
`endif

endmodule
