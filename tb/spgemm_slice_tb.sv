// ----------------------------------------------------------------------------
// spgemm_slice_tb.sv  Self-checking top-level testbench of the slice
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module spgemm_slice_tb;

  import spgemm_pkg::*;

  // ==========================================================================
  // Sizes, register map and protocol limits
  // ==========================================================================

  localparam int A_MAX = 65536;
  localparam int B_MAX = 131072;
  localparam int C_MAX = 524288;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH      = 12'h004;
  localparam logic [11:0] ADDR_CONTROL      = 12'h010;
  localparam logic [11:0] ADDR_REGION_SIZE  = 12'h014;
  localparam logic [11:0] ADDR_STATUS       = 12'h018;
  localparam logic [11:0] ADDR_OVERFLOW_ROW = 12'h01C;
  localparam logic [11:0] ADDR_A_COUNT      = 12'h020;
  localparam logic [11:0] ADDR_B_COUNT      = 12'h024;
  localparam logic [11:0] ADDR_C_COUNT      = 12'h028;
  localparam logic [11:0] ADDR_HIT_COUNT    = 12'h02C;
  localparam logic [11:0] ADDR_RETRY_COUNT  = 12'h030;
  localparam logic [11:0] ADDR_FILL_COUNT   = 12'h034;

  localparam logic [31:0] ID_VALUE      = 32'h4D53_0001;
  localparam logic [31:0] SCRATCH_RESET = 32'h0000_0000;
  localparam logic [31:0] CONTROL_FLUSH = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR = 32'h2;
  localparam int          STATUS_IDLE     = 0;
  localparam int          STATUS_OVERFLOW = 1;
  localparam int          STATUS_FLUSHING = 2;

  localparam real PCLK_NS           = 10.0;
  localparam int  RESET_CLK_CYCLES  = 40;
  localparam int  RESET_PCLK_CYCLES = 4;
  localparam int  TAG_SETS          = 64;
  localparam int  APB_LOCAL_WAITS   = 2;
  localparam int  APB_SYNC_WAITS    = 3;
  localparam int  APB_CORE_WAITS    = 12;
  localparam int  APB_TIMEOUT       = 40;
  localparam int  FILL_LATENCY      = 20;

  // Ports are judged only once a reset has passed its synchronizers and the
  // reset pipeline, because the logic behind them keeps its state until then.
  localparam int  RESET_SETTLE_CLK  = 8;
  localparam int  RESET_SETTLE_PCLK = 3;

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
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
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
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Run bookkeeping
  // ==========================================================================

  string       test;
  int          errors;
  longint      watchdog_cycles;
  int unsigned random_state;

  // Processes run on to the end of the time step after $finish, so every
  // later message is suppressed to keep the verdict on the last line.
  bit finished;

  function automatic void note(input string text);
    if (!finished)
      $display("%s", text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    finished = 1'b1;
    $finish;
  endfunction

  // Stopping after too many errors is left to the clk monitor, which keeps
  // this function small: Verilator copies it into every place that calls it.
  function automatic void fail(input string text);
    errors++;
    if (!finished)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // Loop bounds pass through a variable, so that Verilator keeps loops
  // around timed calls as loops instead of unrolling them.
  int runtime_zero;

  function automatic int bound(input int count);
    return count + runtime_zero;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  // ==========================================================================
  // Job data
  // ==========================================================================

  // A lines {3'b0, last, element}, C lines {2'b0, keep, last, element} and
  // B lines {2'b0, line address, segment} as in the vector files.
  logic [67:0]  a_file [A_MAX];
  int           a_weight [A_MAX];
  logic [67:0]  c_file [C_MAX];
  logic [159:0] b_file [B_MAX];
  logic [31:0]  meta [8];
  int           a_total;
  int           c_total;
  int           region_code;

  // Memory behind the fill links, by line address
  logic [127:0] memory [int unsigned];

  // Scoreboard, by output row
  int row_first [int];
  int row_beats [int];
  int row_pos [int];
  int row_lane [int];
  bit row_started [int];
  int rows_total;
  int rows_done;

  // B rows of the bench's own traffic
  int brow_length [int];
  int brow_base [int];
  int brow_step [int];

  // ==========================================================================
  // Core-domain drivers and monitors
  // ==========================================================================

  longint cycle;
  int     reset_low_cycles;
  int     reset_high_cycles;
  bit     core_reset_seen;

  bit     a_run;
  int     a_index;
  int     a_gap_percent;
  bit     a_offered;
  int     a_accepted;
  int     a_job_accepted;
  longint a_job_first;
  real    a_job_first_ns;

  int     c_stall_percent;
  int     c_hold;
  int     c_elements;
  int     c_job_elements;
  int     c_job_beats;
  longint c_job_last;
  real    c_job_last_ns;

  int          fill_req_stall_percent;
  int          fill_rsp_extra;
  logic [29:0] fill_queue_addr [$];
  longint      fill_queue_due [$];
  longint      fill_last_due;
  bit          fill_rsp_busy;
  int          fills;
  bit          fill_check_lines;

  bit     flush_watch;
  int     flush_low_run;
  int     flush_low_max;

  bit           c_pending;
  logic [263:0] c_pending_beat;
  bit           fill_pending;
  logic [29:0]  fill_pending_addr;

  function automatic void check_c_lane(input int lane, input logic keep, input logic last,
                                       input logic [63:0] element);
    int          row;
    int          index;
    logic [65:0] got;
    logic [65:0] want;

    row = int'(element[63:48]);
    got = {keep, last, element};
    if (!row_first.exists(row)) begin
      fail($sformatf("C lane %0d: beat %h for row %0d, which is not in the job", lane, got, row));
      return;
    end
    if (!row_started.exists(row))
      fail($sformatf("C lane %0d: beat for row %0d before any of its A elements was accepted", lane, row));
    if (row_pos[row] >= row_beats[row]) begin
      fail($sformatf("C lane %0d: extra beat %h after the end of row %0d", lane, got, row));
      return;
    end
    if (row_lane[row] < 0)
      row_lane[row] = lane;
    else if (row_lane[row] != lane)
      fail($sformatf("C lane %0d: row %0d started on lane %0d", lane, row, row_lane[row]));

    index = row_first[row] + row_pos[row];
    want = c_file[index][65:0];
    if (got !== want)
      fail($sformatf("C lane %0d: row %0d beat %0d is keep=%b last=%b %h, expected keep=%b last=%b %h",
                     lane, row, row_pos[row], keep, last, element, want[65], want[64], want[63:0]));
    row_pos[row]++;
    if (row_pos[row] == row_beats[row])
      rows_done++;
    if (keep) begin
      c_elements++;
      c_job_elements++;
    end
    c_job_last = cycle;
    c_job_last_ns = $realtime;
  endfunction

  always @(posedge clk) begin
    string phase;

    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d clk cycles", cycle));
      finish_run();
    end
    if (errors >= 20 && !finished) begin
      note("too many errors, run stopped");
      finish_run();
    end

    // Reset tracking
    if (!rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
      if (reset_low_cycles > RESET_SETTLE_CLK)
        core_reset_seen = 1'b1;
    end else begin
      reset_low_cycles = 0;
      reset_high_cycles++;
    end

    // Ports held while the core is in reset and clears its tags
    if ((!rst_n && reset_low_cycles > RESET_SETTLE_CLK) ||
        (rst_n && core_reset_seen && reset_high_cycles <= TAG_SETS)) begin
      phase = rst_n ? string'("before the tags can have been cleared") : string'("in core reset");
      if (a_ready)
        fail({"a_ready high ", phase});
      if (c_valid)
        fail({"c_valid high ", phase});
      if (fill_req_valid)
        fail({"fill_req_valid high ", phase});
      if (fill_rsp_ready)
        fail({"fill_rsp_ready high ", phase});
    end

    if (!rst_n) begin
      a_accepted = 0;
      c_elements = 0;
      fills = 0;
      fill_queue_addr.delete();
      fill_queue_due.delete();
      fill_last_due = 0;
      fill_rsp_busy = 1'b0;
      c_pending = 1'b0;
      fill_pending = 1'b0;
    end else begin

      // Output link rules
      if (c_pending && (!c_valid || {c_data, c_keep, c_last} != c_pending_beat))
        fail("C beat changed or withdrawn before it was accepted");
      if (c_valid && (c_keep | c_last) == 4'b0000)
        fail("c_valid with no lane carrying an element or a row end");
      if (fill_pending && (!fill_req_valid || fill_req_addr != fill_pending_addr))
        fail("fill request changed or withdrawn before it was accepted");

      // A link
      if (a_valid && a_ready) begin
        a_index++;
        a_accepted++;
        a_job_accepted++;
        if (a_job_first < 0) begin
          a_job_first = cycle;
          a_job_first_ns = $realtime;
        end
        row_started[int'(a_data[63:48])] = 1'b1;
        a_offered = 1'b0;
        flush_watch = 1'b0;
      end

      // C link
      if (c_valid && c_ready) begin
        c_job_beats++;
        for (int lane = 0; lane < 4; lane++)
          if (c_keep[lane] || c_last[lane])
            check_c_lane(lane, c_keep[lane], c_last[lane], c_data[64*lane +: 64]);
      end

      // Fill links
      if (fill_req_valid && fill_req_ready) begin
        longint due;
        due = cycle + FILL_LATENCY + (fill_rsp_extra > 0 ? random_range(0, fill_rsp_extra) : 0);
        if (due < fill_last_due)
          due = fill_last_due;
        fill_last_due = due;
        fill_queue_addr.push_back(fill_req_addr);
        fill_queue_due.push_back(due);
        fills++;
        if (fill_check_lines && !memory.exists(int'(fill_req_addr)))
          fail($sformatf("fill request for line %h (B row %0d, segment %0d), which no A element needs",
                         fill_req_addr, fill_req_addr[29:14], fill_req_addr[13:0]));
      end
      if (fill_rsp_busy && fill_rsp_ready) begin
        void'(fill_queue_addr.pop_front());
        void'(fill_queue_due.pop_front());
        fill_rsp_busy = 1'b0;
      end

      c_pending = c_valid && !c_ready;
      c_pending_beat = {c_data, c_keep, c_last};
      fill_pending = fill_req_valid && !fill_req_ready;
      fill_pending_addr = fill_req_addr;
    end

    // Flush hold of the A link
    if (flush_watch) begin
      flush_low_run = a_ready ? 0 : flush_low_run + 1;
      if (flush_low_run > flush_low_max)
        flush_low_max = flush_low_run;
    end

    // A driver: a taken or absent element is replaced, an offered one stays
    if (!a_run) begin
      a_offered = 1'b0;
    end else if (!a_offered && a_index < a_total && !random_percent(a_gap_percent)) begin
      a_offered = 1'b1;
    end
    if (a_run && a_index >= a_total)
      a_offered = 1'b0;
    a_valid <= a_offered;
    a_data  <= a_file[a_index < A_MAX ? a_index : 0][63:0];
    a_last  <= a_file[a_index < A_MAX ? a_index : 0][64];

    // C sink
    if (!rst_n) begin
      c_ready <= 1'b1;
    end else if (c_hold > 0) begin
      c_hold--;
      c_ready <= 1'b0;
    end else begin
      c_ready <= !random_percent(c_stall_percent);
    end

    // Fill fabric, sharing rst_n with the slice
    if (!rst_n) begin
      fill_req_ready <= 1'b0;
      fill_rsp_valid <= 1'b0;
    end else begin
      fill_req_ready <= !random_percent(fill_req_stall_percent);
      if (!fill_rsp_busy && fill_queue_addr.size() > 0 && cycle >= fill_queue_due[0]) begin
        fill_rsp_busy = 1'b1;
        fill_rsp_data <= memory.exists(int'(fill_queue_addr[0])) ? memory[int'(fill_queue_addr[0])] : 128'h0;
      end
      fill_rsp_valid <= fill_rsp_busy;
    end
  end

  // ==========================================================================
  // APB-domain monitor and master
  // ==========================================================================

  int apb_reset_low_cycles;

  always @(posedge pclk) begin
    if (!presetn)
      apb_reset_low_cycles++;
    else
      apb_reset_low_cycles = 0;
    if (apb_reset_low_cycles > RESET_SETTLE_PCLK && apb_pready)
      fail("apb_pready high in APB reset");
  end

  function automatic bit core_register(input logic [11:0] address);
    return address >= ADDR_CONTROL && address <= ADDR_FILL_COUNT && address[1:0] == 2'b00;
  endfunction

  // One agent process drives every transfer. Verilator copies a timed task
  // into each place that calls it, so callers only post a request and wait.
  bit          apb_busy;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit          apb_request_at_once;
  bit          apb_request_check;
  bit          apb_request_expect_error;
  logic [31:0] apb_result_data;
  bit          apb_result_error;
  int          apb_result_waits;
  bit          apb_result_cut;
  bit          apb_result_early;
  int          pclk_since_preset;

  // pclk edges since presetn rose
  always @(posedge pclk) begin
    if (!presetn)
      pclk_since_preset <= 0;
    else if (pclk_since_preset < 1000)
      pclk_since_preset <= pclk_since_preset + 1;
  end

  // Inputs change at the falling edge of pclk. With at_once set, the setup
  // phase starts at once instead of at the next falling edge, so that a
  // transfer can begin in the cycle in which a reset is released.
  initial begin
    forever begin
      wait (apb_busy);
      apb_result_data = 32'h0;
      apb_result_error = 1'b0;
      apb_result_waits = 0;
      apb_result_cut = 1'b0;
      if (!apb_request_at_once)
        @(negedge pclk);
      apb_result_early = pclk_since_preset < APB_SYNC_WAITS;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge pclk);
      if (!presetn)
        apb_result_cut = 1'b1;
      if (!apb_result_cut) begin
        @(negedge pclk);
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            apb_result_cut = 1'b1;
            break;
          end
          apb_result_waits++;
          if (apb_pready) begin
            apb_result_data = apb_prdata;
            apb_result_error = apb_pslverr;
            break;
          end
          if (apb_result_waits >= APB_TIMEOUT) begin
            fail($sformatf("APB %s of %h did not end in %0d cycles",
                           apb_request_write ? string'("write") : string'("read"), apb_request_address, apb_result_waits));
            break;
          end
        end
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (apb_request_check)
        apb_check_result();
      apb_busy = 1'b0;
    end
  end

  function automatic void apb_check_result();
    int    limit;
    bit    core;
    string access;
    core = core_register(apb_request_address);
    limit = (core || apb_result_error) ? APB_CORE_WAITS : APB_LOCAL_WAITS + (apb_result_early ? APB_SYNC_WAITS : 0);
    access = $sformatf("APB %s of %h", apb_request_write ? string'("write") : string'("read"), apb_request_address);
    if (apb_result_cut)
      fail($sformatf("%s cut by an unexpected reset", access));
    else if (apb_result_error != apb_request_expect_error)
      fail($sformatf("%s: pslverr=%b, expected %b", access, apb_result_error, apb_request_expect_error));
    else if (apb_result_waits >= APB_TIMEOUT)
      return;
    else if (apb_result_waits < 2)
      fail($sformatf("%s ended without a wait state", access));
    else if (!core && !apb_result_error && !apb_result_early && apb_result_waits != APB_LOCAL_WAITS)
      fail($sformatf("%s took %0d access cycles, not %0d", access, apb_result_waits, APB_LOCAL_WAITS));
    else if (apb_result_waits > limit)
      fail($sformatf("%s took %0d access cycles, over %0d", access, apb_result_waits, limit));
  endfunction

  task automatic apb_post(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit at_once, input bit check, input bit expect_error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_at_once = at_once;
    apb_request_check = check;
    apb_request_expect_error = expect_error;
    apb_busy = 1'b1;
    wait (!apb_busy);
  endtask

  // Unchecked transfer, for accesses whose outcome the caller judges
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input bit at_once, output logic [31:0] read_data, output bit error,
                              output int waits, output bit cut);
    apb_post(write, address, write_data, at_once, 1'b0, 1'b0);
    read_data = apb_result_data;
    error = apb_result_error;
    waits = apb_result_waits;
    cut = apb_result_cut;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    apb_post(1'b1, address, data, 1'b0, 1'b1, expect_error);
  endtask

  task automatic apb_read(input logic [11:0] address, input bit expect_error, output logic [31:0] data);
    apb_post(1'b0, address, 32'h0, 1'b0, 1'b1, expect_error);
    data = apb_result_data;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    apb_post(1'b0, address, 32'h0, 1'b0, 1'b1, 1'b0);
    if (apb_result_data !== value)
      fail($sformatf("%s reads %h, expected %h", name, apb_result_data, value));
  endtask

  // Reads a core-domain register, retrying while the core is still leaving reset
  task automatic apb_read_core_up(input logic [11:0] address, output logic [31:0] data);
    int attempt;
    attempt = 0;
    do begin
      apb_post(1'b0, address, 32'h0, 1'b0, 1'b0, 1'b0);
      attempt++;
    end while ((apb_result_error || apb_result_cut) && attempt < bound(20));
    data = apb_result_data;
    if (apb_result_error || apb_result_cut)
      fail($sformatf("core register %h still answers pslverr %0d accesses after the reset", address, attempt));
  endtask

  task automatic set_region(input int code);
    apb_write(ADDR_REGION_SIZE, 32'(code), 1'b0);
    apb_expect(ADDR_REGION_SIZE, 32'(code), "REGION_SIZE");
    region_code = code;
  endtask

  task automatic wait_idle(input string label);
    int attempt;
    attempt = 0;
    do begin
      apb_post(1'b0, ADDR_STATUS, 32'h0, 1'b0, 1'b1, 1'b0);
      attempt++;
    end while (!apb_result_data[STATUS_IDLE] && attempt < bound(40));
    if (!apb_result_data[STATUS_IDLE])
      fail($sformatf("%s: STATUS.IDLE still clear after the job (STATUS %h)", label, apb_result_data));
  endtask

  // ==========================================================================
  // Arithmetic and address helpers
  // ==========================================================================

  function automatic logic [31:0] fp32_of_int(input int value);
    int unsigned magnitude;
    int          top;
    logic [31:0] bits;
    if (value == 0)
      return 32'h0;
    magnitude = value < 0 ? int'(-value) : value;
    top = 31;
    while (!magnitude[top])
      top--;
    bits[31] = value < 0;
    bits[30:23] = 8'(127 + top);
    bits[22:0] = top <= 23 ? 23'(magnitude << (23 - top)) : 23'(magnitude >> (top - 23));
    return bits;
  endfunction

  function automatic logic [15:0] bf16_of_int(input int value);
    logic [31:0] bits;
    bits = fp32_of_int(value);
    return bits[31:16];
  endfunction

  function automatic int region_entries(input int code);
    return 64 << code;
  endfunction

  function automatic logic [3:0] line_bank(input logic [29:0] line);
    logic [15:0] r;
    logic [13:0] s;
    r = line[29:14];
    s = line[13:0];
    return s[3:0] ^ r[7:4] ^ r[15:12];
  endfunction

  function automatic logic [5:0] line_set(input logic [29:0] line);
    logic [15:0] r;
    logic [13:0] s;
    r = line[29:14];
    s = line[13:0];
    return s[9:4] ^ {s[3:0], 2'b00} ^ r[5:0] ^ {r[11:8], 2'b00} ^ {2'b00, s[13:10]};
  endfunction

  function automatic logic [29:0] line_of(input int row, input int segment);
    return {16'(row), 14'(segment)};
  endfunction

  // Small nonzero B values keep every product and sum an exact integer in FP32
  function automatic int b_value(input int k, input int element);
    int value;
    value = ((k * 5 + element * 3) % 9) - 4;
    return value == 0 ? 5 : value;
  endfunction

  // ==========================================================================
  // Scoreboard set-up
  // ==========================================================================

  // Builds the per-row index of the expected C beats. Each row's beats are
  // contiguous and end with the beat that has last set.
  function automatic void index_rows();
    int start;
    int row;
    row_first.delete();
    row_beats.delete();
    row_pos.delete();
    row_lane.delete();
    row_started.delete();
    rows_total = 0;
    rows_done = 0;
    start = 0;
    for (int index = 0; index < c_total; index++) begin
      row = int'(c_file[start][63:48]);
      if (int'(c_file[index][63:48]) != row)
        fail($sformatf("expected C line %0d belongs to row %0d inside row %0d", index, c_file[index][63:48], row));
      if (c_file[index][64]) begin
        if (row_first.exists(row))
          fail($sformatf("expected C holds row %0d twice", row));
        row_first[row] = start;
        row_beats[row] = index - start + 1;
        row_pos[row] = 0;
        row_lane[row] = -1;
        rows_total++;
        start = index + 1;
      end
    end
    if (start != c_total)
      fail("expected C ends inside a row");
  endfunction

  // Rows abandoned at region size R: S = n - (W - 1) stored elements fill it
  function automatic int count_abandoned(input int code, ref bit abandoned [int]);
    int count;
    int n;
    abandoned.delete();
    count = 0;
    n = 0;
    for (int index = 0; index < a_total; index++) begin
      n++;
      if (a_file[index][64]) begin
        if (n > MERGE_WAYS && n - (MERGE_WAYS - 1) >= region_entries(code)) begin
          abandoned[int'(a_file[index][63:48])] = 1'b1;
          count++;
        end
        n = 0;
      end
    end
    return count;
  endfunction

  // Every A element may draw a prefetch probe of segment 0 of its B row
  function automatic void add_probe_lines();
    for (int index = 0; index < a_total; index++)
      if (!memory.exists(int'(line_of(int'(a_file[index][47:32]), 0))))
        memory[int'(line_of(int'(a_file[index][47:32]), 0))] = 128'h0;
  endfunction

  // ==========================================================================
  // Vector files
  // ==========================================================================

  function automatic bit file_present(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("vector file %s is missing", name));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    bit    abandoned [int];
    int    count;
    int    errors_before;

    errors_before = errors;
    base = {"tests/cases/", name};
    if (!file_present({base, ".meta.hex"}) || !file_present({base, ".a.hex"}) ||
        !file_present({base, ".b.hex"}) || !file_present({base, ".c.hex"}))
      finish_run();

    for (int index = 0; index < bound(8); index++)
      meta[index] = 32'hFFFF_FFFF;
    $readmemh({base, ".meta.hex"}, meta);
    for (int index = 0; index < bound(8); index++)
      if (meta[index] == 32'hFFFF_FFFF)
        fail($sformatf("%s.meta.hex has no word %0d", name, index));
    if (meta[0] >= A_MAX || meta[1] >= B_MAX || meta[2] >= C_MAX || meta[3] > 2)
      fail($sformatf("%s.meta.hex is out of the bench's range", name));
    if (errors > errors_before)
      finish_run();
    if (meta[5] != MERGE_WAYS)
      fail($sformatf("%s vectors were made for MERGE_WAYS %0d, the package has %0d", name, meta[5], MERGE_WAYS));

    a_total = int'(meta[0]);
    c_total = int'(meta[2]);
    for (int index = 0; index <= a_total; index++)
      a_file[index] = '1;
    for (int index = 0; index <= c_total; index++)
      c_file[index] = '1;
    for (int index = 0; index <= int'(meta[1]); index++)
      b_file[index] = '1;
    $readmemh({base, ".a.hex"}, a_file);
    $readmemh({base, ".b.hex"}, b_file);
    $readmemh({base, ".c.hex"}, c_file);
    if ((a_total > 0 && a_file[a_total - 1][67:65] != 3'b000) || a_file[a_total] != '1)
      fail($sformatf("%s.a.hex does not hold exactly %0d lines", name, a_total));
    if ((c_total > 0 && c_file[c_total - 1][67:66] != 2'b00) || c_file[c_total] != '1)
      fail($sformatf("%s.c.hex does not hold exactly %0d lines", name, c_total));
    if ((meta[1] > 0 && b_file[meta[1] - 1][159:158] != 2'b00) || b_file[meta[1]] != '1)
      fail($sformatf("%s.b.hex does not hold exactly %0d lines", name, meta[1]));

    memory.delete();
    for (int index = 0; index < int'(meta[1]); index++)
      memory[int'(b_file[index][157:128])] = b_file[index][127:0];
    add_probe_lines();
    index_rows();
    if (rows_total != int'(meta[6]))
      fail($sformatf("%s: %0d rows in the expected C, %0d A rows in the meta file", name, rows_total, meta[6]));
    for (int index = 0; index < a_total; index++)
      if (!row_first.exists(int'(a_file[index][63:48])))
        fail($sformatf("%s: A row %0d has no expected C", name, a_file[index][63:48]));
    count = count_abandoned(int'(meta[3]), abandoned);
    if (count != int'(meta[7]))
      fail($sformatf("%s: %0d rows are abandoned at region code %0d, the meta file says %0d",
                     name, count, meta[3], meta[7]));
    if (errors > errors_before)
      finish_run();
    note($sformatf("case %s: %0d A elements, %0d A rows, %0d segments, %0d C lines, %0d B elements, region %0d",
             name, a_total, rows_total, meta[1], c_total, meta[4], region_entries(int'(meta[3]))));
  endtask

  // ==========================================================================
  // Jobs of the bench's own
  // ==========================================================================

  // Defines B row k and stores its segments. A B row keeps its definition for
  // the whole run, so that stale cache lines cannot show as correct results.
  function automatic void define_brow(input int k, input int length, input int base, input int step);
    logic [127:0] segment;
    int           element;
    if (brow_length.exists(k)) begin
      if (brow_length[k] != length || brow_base[k] != base || brow_step[k] != step)
        fail($sformatf("bench defines B row %0d twice", k));
      return;
    end
    if (base + (length - 1) * step > 65535)
      fail($sformatf("bench B row %0d runs past column 65535", k));
    brow_length[k] = length;
    brow_base[k] = base;
    brow_step[k] = step;
    memory[int'(line_of(k, 0))] = 128'h0;
    for (int index = 0; index < (length + 3) / 4; index++) begin
      segment = 128'h0;
      for (int word = 0; word < 4; word++) begin
        element = 4 * index + word;
        if (element < length)
          segment[32*word +: 32] = {16'(base + element * step), bf16_of_int(b_value(k, element))};
      end
      memory[int'(line_of(k, index))] = segment;
    end
  endfunction

  function automatic void job_begin();
    a_total = 0;
    c_total = 0;
  endfunction

  function automatic void job_element(input int row, input int k, input int weight, input bit last);
    if (!brow_length.exists(k))
      fail($sformatf("bench uses undefined B row %0d", k));
    a_file[a_total] = {3'b000, last, 16'(row), 16'(k), bf16_of_int(weight), 16'(brow_length[k])};
    a_weight[a_total] = weight;
    a_total++;
  endfunction

  // Expected C from the bench's B rows, for the region size in force
  function automatic void job_end();
    int sums [int];
    int first;
    int row;
    int n;
    int column;
    int k;
    bit more;

    c_total = 0;
    first = 0;
    for (int index = 0; index < a_total; index++) begin
      if (!a_file[index][64])
        continue;
      row = int'(a_file[index][63:48]);
      n = index - first + 1;
      sums.delete();
      if (!(n > MERGE_WAYS && n - (MERGE_WAYS - 1) >= region_entries(region_code))) begin
        for (int element = first; element <= index; element++) begin
          k = int'(a_file[element][47:32]);
          for (int position = 0; position < brow_length[k]; position++) begin
            column = brow_base[k] + position * brow_step[k];
            if (!sums.exists(column))
              sums[column] = 0;
            sums[column] += a_weight[element] * b_value(k, position);
          end
        end
      end
      if (sums.num() == 0) begin
        c_file[c_total] = {2'b00, 1'b0, 1'b1, 16'(row), 48'h0};
        c_total++;
      end else begin
        more = sums.first(column);
        while (more) begin
          c_file[c_total] = {2'b00, 1'b1, 1'b0, 16'(row), 16'(column), fp32_of_int(sums[column])};
          c_total++;
          more = sums.next(column);
        end
        c_file[c_total - 1][64] = 1'b1;
      end
      first = index + 1;
    end
    index_rows();
  endfunction

  function automatic int random_weight();
    int weight;
    weight = random_range(-3, 3);
    return weight == 0 ? 1 : weight;
  endfunction

  // Rows of 1 to 40 elements over a pool of B rows of 0 to 24 elements, so the
  // job mixes empty rows, single-pass rows, multi-pass rows and windows.
  function automatic void mixed_job(input int first_row, input int rows);
    int pool_base;
    int n;
    pool_base = 16'h3000;
    for (int index = 0; index < bound(64); index++)
      define_brow(pool_base + index, index % 5 == 0 ? 0 : 1 + (index * 7) % 24, index % 21, 1 + index % 3);
    job_begin();
    for (int row = 0; row < rows; row++) begin
      n = 1 + (row * 7) % 40;
      for (int element = 0; element < n; element++)
        job_element(first_row + row, pool_base + random_range(0, 63), random_weight(), element == n - 1);
    end
    job_end();
  endfunction

  // ==========================================================================
  // Job control
  // ==========================================================================

  task automatic start_job();
    @(negedge clk);
    a_index = 0;
    a_job_accepted = 0;
    a_job_first = -1;
    c_job_elements = 0;
    c_job_beats = 0;
    c_job_last = -1;
    a_run = 1'b1;
  endtask

  task automatic wait_job(input string label, input longint limit);
    longint start;
    start = cycle;
    while (rows_done < rows_total || a_index < a_total) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d A elements taken and %0d of %0d rows ended after %0d cycles",
                       label, a_index, a_total, rows_done, rows_total, cycle - start));
        finish_run();
      end
    end
    repeat (bound(100)) @(posedge clk);
    @(negedge clk);
    a_run = 1'b0;
    note($sformatf("%s: %0d A elements, %0d rows, %0d C elements in %0d beats, done in %0d cycles",
             label, a_job_accepted, rows_total, c_job_elements, c_job_beats, c_job_last - a_job_first + 1));
  endtask

  task automatic run_job(input string label, input longint limit);
    start_job();
    wait_job(label, limit);
  endtask

  task automatic run_case(input string name, input longint limit);
    load_case(name);
    if (int'(meta[3]) != region_code)
      set_region(int'(meta[3]));
    run_job(name, limit);
    wait_idle(name);
  endtask

  task automatic read_counters(output logic [31:0] values [6]);
    for (int index = 0; index < bound(6); index++)
      apb_read(ADDR_A_COUNT + 12'(4 * index), 1'b0, values[index]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic int reset_clk_cycles();
    int cycles;
    cycles = RESET_CLK_CYCLES;
    while (real'(cycles) * period_ns < real'(RESET_PCLK_CYCLES) * PCLK_NS)
      cycles++;
    return cycles;
  endfunction

  // The core reset moves a little after the falling clk edge, away from every
  // edge of both clocks, because it is asynchronous at the pin.
  task automatic core_reset_assert();
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release_after(input int cycles);
    repeat (cycles) @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Waits for a random number of cycles of traffic, checking that the job is
  // still running when it ends
  task automatic traffic_for_random_time(input string label);
    int wait_elements;
    int wait_cycles;
    wait_elements = random_range(1, a_total / 2);
    wait_cycles = random_range(0, 300);
    while (a_job_accepted < wait_elements)
      @(posedge clk);
    repeat (wait_cycles) @(posedge clk);
    if (rows_done >= rows_total)
      fail($sformatf("%s: the job ended before the reset", label));
    note($sformatf("%s: reset after %0d A elements, %0d of %0d rows ended, %0d fills outstanding",
             label, a_job_accepted, rows_done, rows_total, fill_queue_addr.size()));
  endtask

  // Drops the job that a core reset cut and offers the next one while the
  // core is still in reset, so that its first element waits at the port
  task automatic replace_job_in_reset(input int first_row);
    repeat (RESET_SETTLE_CLK + 1) @(negedge clk);
    a_run = 1'b0;
    region_code = 2;
    mixed_job(first_row, 16);
    a_index = 0;
    a_job_accepted = 0;
    a_job_first = -1;
    c_job_elements = 0;
    c_job_beats = 0;
    c_job_last = -1;
    a_run = 1'b1;
  endtask

  // A write of REGION_SIZE (old value 1, new value 0) cut by a reset in each
  // cycle of the transfer. The write may land before the reset or not at all,
  // and it must never land after the reset.
  task automatic cut_write_sweep(input bit core, input bit apb);
    logic [31:0] unused;
    logic [31:0] first;
    logic [31:0] later;
    bit          write_error;
    int          write_waits;
    bit          write_cut;
    bit          error;
    int          waits;
    bit          cut;
    string       name;
    string       outcome;

    name = core && apb ? string'("both resets") : core ? string'("core reset") : string'("APB reset");
    apb_write(ADDR_SCRATCH, 32'h5C5C_0001, 1'b0);
    for (int offset = 0; offset <= bound(APB_CORE_WAITS + 2); offset++) begin
      set_region(1);
      fork
        apb_transfer(1'b1, ADDR_REGION_SIZE, 32'h0, 1'b0, unused, write_error, write_waits, write_cut);
        begin
          @(negedge pclk);
          repeat (offset) @(negedge pclk);
          if (apb) begin
            presetn = 1'b0;
            if (core)
              rst_n = 1'b0;
            repeat (RESET_PCLK_CYCLES) @(negedge pclk);
            if (core)
              rst_n = 1'b1;
            presetn = 1'b1;
          end else begin
            #(period_ns * 0.3);
            rst_n = 1'b0;
            core_reset_release_after(reset_clk_cycles());
          end
        end
      join

      // First read at once after an APB reset, else once the core is up
      if (apb) begin
        apb_transfer(1'b0, ADDR_REGION_SIZE, 32'h0, 1'b1, first, error, waits, cut);
        if (!core && (error || cut))
          fail($sformatf("%s sweep %0d: REGION_SIZE read right after the reset ended with pslverr=%b",
                         name, offset, error));
        if (core && (error || cut))
          apb_read_core_up(ADDR_REGION_SIZE, first);
      end else begin
        if (write_cut)
          fail($sformatf("%s sweep %0d: APB transfer cut without an APB reset", name, offset));
        apb_read_core_up(ADDR_REGION_SIZE, first);
      end

      if (core && first != 32'd2)
        fail($sformatf("%s sweep %0d: REGION_SIZE is %0d after a core reset, expected 2", name, offset, first));
      if (!core && first != 32'd0 && first != 32'd1)
        fail($sformatf("%s sweep %0d: REGION_SIZE is %0d, expected the old 1 or the new 0", name, offset, first));
      if (!core && !write_cut && !write_error && first != 32'd0)
        fail($sformatf("%s sweep %0d: the write ended normally before the reset but REGION_SIZE is %0d",
                       name, offset, first));

      // A write replayed after the reset would show here
      repeat (bound(16)) @(negedge pclk);
      apb_read(ADDR_REGION_SIZE, 1'b0, later);
      if (later != first)
        fail($sformatf("%s sweep %0d: REGION_SIZE changed from %0d to %0d after the reset",
                       name, offset, first, later));
      region_code = int'(later);
      outcome = write_cut ? string'("cut") : write_error ? string'("ended with pslverr") : string'("ended normally");
      note($sformatf("%s sweep, reset %2d pclk cycles after setup: write %s after %0d access cycles, REGION_SIZE %0d",
                     name, offset, outcome, write_waits, later));
    end
    apb_expect(ADDR_SCRATCH, apb ? SCRATCH_RESET : 32'h5C5C_0001, "SCRATCH after the sweep");
  endtask

  function automatic void note_cut_class(input string kind, input int first, input int last,
                                         input string outcome, input int waits_low, input int waits_high);
    string waits;
    waits = waits_low == waits_high ? $sformatf("%0d", waits_low) : $sformatf("%0d to %0d", waits_low, waits_high);
    note($sformatf("%s, core reset %0d to %0d clk cycles after the setup phase starts: %s after %s access cycles",
                   kind, first, last, outcome, waits));
  endfunction

  // REGION_SIZE accesses cut by a core reset in each clk cycle from the start
  // of the setup phase to past the longest core-domain transfer. A read of the
  // value 1 ends with pslverr or with 1. A write of 0 while the C link holds
  // rows in the slice ends with pslverr, refused or cut.
  task automatic core_reset_cut_sweep(input bit write);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] after;
    bit          error;
    int          waits;
    bit          cut;
    longint      start;
    real         fall_ns;
    real         end_ns;
    bit          reset_inside;
    int          last_offset;
    int          reset_inside_count;
    int          error_ends;
    int          answer_ends;
    string       kind;
    string       outcome;
    string       class_outcome;
    int          class_first;
    int          waits_low;
    int          waits_high;

    kind = write ? string'("busy write of 0 to REGION_SIZE") : string'("read of REGION_SIZE at 1");
    last_offset = int'(PCLK_NS / period_ns) * (APB_CORE_WAITS + 1) + 5;
    reset_inside_count = 0;
    error_ends = 0;
    answer_ends = 0;
    class_outcome = "";
    class_first = 0;
    waits_low = 0;
    waits_high = 0;
    if (write)
      mixed_job(16'h6C00, 8);

    for (int offset = 0; offset <= bound(last_offset); offset++) begin

      // Rows held in the slice, or the value to read
      if (write) begin
        c_hold = 1 << 30;
        start_job();
        start = cycle;
        while (a_job_accepted < 4 && cycle - start < 2000)
          @(posedge clk);
        if (a_job_accepted < 4)
          fail($sformatf("%s, offset %0d: only %0d A elements taken after the reset", kind, offset, a_job_accepted));
        if (offset == 0) begin
          apb_read(ADDR_STATUS, 1'b0, status);
          if (status[STATUS_IDLE])
            fail($sformatf("%s: STATUS.IDLE set while rows are held in the slice", kind));
        end
      end else begin
        apb_write(ADDR_REGION_SIZE, 32'd1, 1'b0);
      end

      // The agent starts the setup phase at the falling pclk edge that the
      // reset branch waits for, so offset counts clk cycles from that edge.
      // The agent returns half a pclk cycle after the edge that ends the
      // transfer.
      fork
        begin
          apb_transfer(write, ADDR_REGION_SIZE, 32'h0, 1'b0, data, error, waits, cut);
          end_ns = $realtime - PCLK_NS / 2.0;
        end
        begin
          @(negedge pclk);
          #((real'(offset) + 0.3) * period_ns);
          if (offset == 0 && !apb_psel)
            fail($sformatf("%s: core reset sweep out of step with the setup phase", kind));
          rst_n = 1'b0;
          fall_ns = $realtime;
          a_run = 1'b0;
          core_reset_release_after(reset_clk_cycles());
        end
      join
      @(negedge clk);
      c_hold = 0;
      reset_inside = fall_ns < end_ns;
      if (reset_inside)
        reset_inside_count++;

      // Outcome of the cut transfer
      if (cut)
        fail($sformatf("%s, offset %0d: transfer cut without an APB reset", kind, offset));
      else if (waits < APB_TIMEOUT && (waits < 2 || waits > APB_CORE_WAITS))
        fail($sformatf("%s, offset %0d: transfer took %0d access cycles", kind, offset, waits));
      if (error && data != 32'h0)
        fail($sformatf("%s, offset %0d: pslverr with prdata %h", kind, offset, data));
      if (error && !write && !reset_inside)
        fail($sformatf("%s, offset %0d: read ended with pslverr before the core reset", kind, offset));
      if (!error && write)
        fail($sformatf("%s, offset %0d: write ended without pslverr", kind, offset));
      if (!error && !write && data != 32'd1)
        fail($sformatf("%s, offset %0d: read ended without pslverr and returned %0d, expected 1",
                       kind, offset, data));
      if (error)
        error_ends++;
      else if (!write && data == 32'd1)
        answer_ends++;

      // Reset value once the core is up
      apb_read_core_up(ADDR_REGION_SIZE, after);
      if (after != 32'd2)
        fail($sformatf("%s, offset %0d: REGION_SIZE is %0d after the core reset, expected 2", kind, offset, after));

      // Runs of offsets with one outcome
      outcome = error ? string'("pslverr") : $sformatf("no pslverr, prdata %0d", data);
      if (offset > 0 && outcome != class_outcome)
        note_cut_class(kind, class_first, offset - 1, class_outcome, waits_low, waits_high);
      if (offset == 0 || outcome != class_outcome) begin
        class_outcome = outcome;
        class_first = offset;
        waits_low = waits;
        waits_high = waits;
      end
      waits_low = waits < waits_low ? waits : waits_low;
      waits_high = waits > waits_high ? waits : waits_high;
    end
    note_cut_class(kind, class_first, last_offset, class_outcome, waits_low, waits_high);
    if (write)
      note($sformatf("%s cut by a core reset: %0d offsets, %0d with rst_n falling inside the transfer, %0d ended with pslverr",
                     kind, last_offset + 1, reset_inside_count, error_ends));
    else
      note($sformatf("%s cut by a core reset: %0d offsets, %0d with rst_n falling inside the transfer, %0d ended with pslverr, %0d with the answer 1",
                     kind, last_offset + 1, reset_inside_count, error_ends, answer_ends));

    // A cut write replayed late would show here
    repeat (bound(16)) @(negedge pclk);
    apb_expect(ADDR_REGION_SIZE, 32'd2, {"REGION_SIZE after the sweep of the ", kind});
    region_code = 2;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_windows();
    bit          abandoned [int];
    logic [31:0] status;
    logic [31:0] row;
    int          count;

    load_case("windows");
    set_region(int'(meta[3]));
    apb_read(ADDR_STATUS, 1'b0, status);
    if (status[STATUS_OVERFLOW])
      fail("STATUS.OVERFLOW set before any row was abandoned");
    count = count_abandoned(region_code, abandoned);
    run_job("windows", 400000);
    wait_idle("windows");

    apb_read(ADDR_STATUS, 1'b0, status);
    if (status[STATUS_OVERFLOW] != (count > 0))
      fail($sformatf("STATUS.OVERFLOW is %b with %0d abandoned rows", status[STATUS_OVERFLOW], count));
    if (count > 0) begin
      apb_read(ADDR_OVERFLOW_ROW, 1'b0, row);
      if (row[31:16] != 16'h0 || !abandoned.exists(int'(row[15:0])))
        fail($sformatf("OVERFLOW_ROW is %h, which is not an abandoned row", row));
      note($sformatf("windows: %0d rows abandoned, OVERFLOW_ROW %0d", count, row));
      flush_clear_race();
    end
    apb_write(ADDR_CONTROL, CONTROL_CLEAR, 1'b0);
    apb_read(ADDR_STATUS, 1'b0, status);
    if (status[STATUS_OVERFLOW])
      fail("STATUS.OVERFLOW still set after CLEAR");

    // Windowed rows on every tile. Elements 7 to 14 are merged first into a
    // partial row of 48 columns from 200 up, in a ring of 55 entries. Pass 2
    // then brings 40 columns below it, so its writes catch up with the
    // unread partial row on way 0 and the pass ends while way 0 still holds
    // elements.
    for (int index = 0; index < bound(8); index++)
      define_brow(16'h4100 + index, 6, 200 + 6 * index, 1);
    define_brow(16'h4108, 40, 0, 1);
    job_begin();
    for (int row = 0; row < bound(16); row++)
      for (int element = 0; element < bound(16); element++)
        job_element(16'h7600 + row, (element >= 7 && element < 15) ? 16'h4100 + element - 7 : 16'h4108,
                    random_weight(), element == 15);
    job_end();
    run_job("windowed rows on every tile", 40000);
    wait_idle("windowed rows");
  endtask

  // FLUSH and CLEAR in one write, while an A row arrives a little later in
  // each try. A refused write must leave OVERFLOW set, and the first write
  // that is performed clears it. The first try offers its row 10 cycles
  // after the write starts, and at least one try must be refused, so that
  // some row meets the write's idle check.
  task automatic flush_clear_race();
    logic [31:0] status;
    logic [31:0] unused;
    bit          error;
    int          waits;
    bit          cut;
    bit          performed;
    int          refused;

    define_brow(16'h4200, 4, 0, 1);
    performed = 1'b0;
    refused = 0;
    for (int delay = 10; delay < bound(50) && !performed; delay++) begin
      job_begin();
      job_element(16'h7500 + delay, 16'h4200, 1, 1'b1);
      job_end();
      fork
        apb_transfer(1'b1, ADDR_CONTROL, CONTROL_FLUSH | CONTROL_CLEAR, 1'b0, unused, error, waits, cut);
        begin
          repeat (delay) @(posedge clk);
          start_job();
        end
      join
      wait_job($sformatf("row %0d cycles after a FLUSH and CLEAR", delay), 20000);
      wait_idle("flush and clear race");
      apb_read(ADDR_STATUS, 1'b0, status);
      if (cut)
        fail("FLUSH and CLEAR write cut by an unexpected reset");
      else if (error && !status[STATUS_OVERFLOW])
        fail($sformatf("a refused FLUSH and CLEAR cleared STATUS.OVERFLOW (row %0d cycles later)", delay));
      else if (!error && status[STATUS_OVERFLOW])
        fail($sformatf("a performed FLUSH and CLEAR left STATUS.OVERFLOW set (row %0d cycles later)", delay));
      performed = !error;
      refused += error;
    end
    if (!performed || refused == 0)
      fail($sformatf("FLUSH and CLEAR race: %0d writes refused, then %s",
                     refused, performed ? string'("one performed") : string'("none performed")));
  endtask

  task automatic test_stall();
    a_gap_percent = 30;
    c_stall_percent = 40;
    fill_req_stall_percent = 40;
    fill_rsp_extra = 30;
    load_case("multipass");
    if (int'(meta[3]) != region_code)
      set_region(int'(meta[3]));
    start_job();
    for (int burst = 0; burst < bound(4); burst++) begin
      repeat (random_range(200, 600)) @(posedge clk);
      @(negedge clk);
      c_hold = random_range(50, 200);
    end
    wait_job("multipass with stalls", 1500000);
    wait_idle("multipass with stalls");
    c_stall_percent = 70;
    fill_req_stall_percent = 10;
    fill_rsp_extra = 60;
    run_case("smoke", 400000);
  endtask

  // Traffic aimed at one set of one bank, at one bank and at the regions
  task automatic test_contention();
    int          conflict [4];
    int          hit [8];
    int          same_bank [3];
    int          candidate;
    bit          clash;
    logic [31:0] counts_before [6];
    logic [31:0] counts_after [6];
    int          n;

    // Four B rows whose every segment falls in one set of one bank
    for (int index = 0; index < bound(4); index++) begin
      conflict[index] = 16'h0235 ^ (index * 16'h0104);
      define_brow(conflict[index], 16, index, 2);
    end
    for (int segment = 0; segment < bound(4); segment++)
      for (int index = 1; index < bound(4); index++)
        if (line_bank(line_of(conflict[index], segment)) != line_bank(line_of(conflict[0], segment)) ||
            line_set(line_of(conflict[index], segment)) != line_set(line_of(conflict[0], segment)))
          fail("bench: conflict rows do not share a set");

    // B rows of one segment in banks that the conflict rows never use
    candidate = 16'h1100;
    for (int index = 0; index < bound(8); index++) begin
      do begin
        candidate++;
        clash = 1'b0;
        for (int segment = 0; segment < bound(4); segment++)
          if (line_bank(line_of(candidate, 0)) == line_bank(line_of(conflict[0], segment)))
            clash = 1'b1;
      end while (clash);
      hit[index] = candidate;
      define_brow(candidate, 4, 2 * index, 3);
    end

    // Three B rows in one bank and three different sets, segment by segment
    for (int index = 0; index < bound(3); index++) begin
      same_bank[index] = 16'h0519 ^ index;
      define_brow(same_bank[index], 32, index, 1);
    end
    for (int segment = 0; segment < bound(8); segment++)
      if (line_bank(line_of(same_bank[1], segment)) != line_bank(line_of(same_bank[0], segment)) ||
          line_bank(line_of(same_bank[2], segment)) != line_bank(line_of(same_bank[0], segment)) ||
          line_set(line_of(same_bank[1], segment)) == line_set(line_of(same_bank[0], segment)) ||
          line_set(line_of(same_bank[2], segment)) == line_set(line_of(same_bank[1], segment)))
        fail("bench: same-bank rows do not share a bank in different sets");
    define_brow(16'h0559, 40, 1, 1);

    read_counters(counts_before);

    // Warm the hit lines
    job_begin();
    for (int index = 0; index < bound(8); index++)
      job_element(16'h7000, hit[index], 1, index == 7);
    job_end();
    run_job("warm hit lines", 50000);

    // Two, then four tiles missing on one set while other banks hit
    job_begin();
    for (int index = 0; index < bound(2); index++) begin
      job_element(16'h7001 + index, hit[index], 2, 1'b0);
      job_element(16'h7001 + index, conflict[index], -1, 1'b0);
      job_element(16'h7001 + index, hit[index + 4], 3, 1'b1);
    end
    job_end();
    run_job("two tiles on one set", 50000);

    job_begin();
    for (int index = 0; index < bound(4); index++) begin
      job_element(16'h7003 + index, conflict[index], 1, 1'b0);
      job_element(16'h7003 + index, hit[index], -2, 1'b0);
      job_element(16'h7003 + index, hit[(index + 3) % 8], 1, 1'b0);
      job_element(16'h7003 + index, conflict[(index + 1) % 4], 3, 1'b1);
    end
    job_end();
    run_job("four tiles on one set", 50000);

    // Three tiles on different lines of one bank, cold and then warm; then
    // three tiles on one line while it is being filled
    for (int pass = 0; pass < bound(2); pass++) begin
      job_begin();
      for (int index = 0; index < bound(3); index++)
        job_element(16'h7010 + 3 * pass + index, same_bank[index], index + 1, 1'b1);
      job_end();
      run_job(pass == 0 ? string'("three tiles on one bank, cold") : string'("three tiles on one bank, warm"), 50000);
    end
    job_begin();
    for (int index = 0; index < bound(3); index++)
      job_element(16'h7016 + index, 16'h0559, index - 2 == 0 ? 3 : index - 2, 1'b1);
    job_end();
    run_job("three tiles on one line being filled", 50000);
    wait_idle("bank contention");

    read_counters(counts_after);
    note($sformatf("bank contention: %0d hits, %0d retries or NACKs, %0d fills",
             counts_after[3] - counts_before[3], counts_after[4] - counts_before[4], counts_after[5] - counts_before[5]));
    if (counts_after[4] == counts_before[4])
      fail("no request was answered RETRY or NACK in the bank contention traffic");

    // Many multi-pass rows at once with 64-entry regions. Rows of the second
    // half take their B rows in falling column order, so later passes bring
    // columns below the partial row of the pass before.
    set_region(0);
    for (int index = 0; index < bound(48); index++) begin
      define_brow(16'h2000 + index, 3 + index % 10, (index * 13) % 31, 1 + index % 2);
      define_brow(16'h2100 + index, 3 + index % 6, index, 1);
    end
    job_begin();
    for (int row = 0; row < bound(24); row++) begin
      n = 16 + 8 * (row % 4);
      for (int element = 0; element < n; element++)
        if (row < 12)
          job_element(16'h7100 + row, 16'h2000 + random_range(0, 47), random_weight(), element == n - 1);
        else
          job_element(16'h7100 + row, 16'h2100 + 47 - (element * 47) / (n - 1), random_weight(), element == n - 1);
    end
    job_end();
    run_job("multi-pass rows waiting for regions", 400000);
    wait_idle("region contention");
    set_region(2);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] counters [6];
    logic [31:0] unmapped [8];
    logic [31:0] status;
    bit          error;
    int          waits;
    bit          cut;
    int          smoke_segments;
    int          smoke_b_elements;

    // Every register after reset
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_SCRATCH, SCRATCH_RESET, "SCRATCH after reset");
    apb_expect(ADDR_REGION_SIZE, 32'd2, "REGION_SIZE after reset");
    apb_read(ADDR_STATUS, 1'b0, status);
    if (status[2:0] != 3'b001)
      fail($sformatf("STATUS is %h after reset, expected IDLE alone", status));
    apb_read(ADDR_OVERFLOW_ROW, 1'b0, data);
    read_counters(counters);
    for (int index = 0; index < bound(6); index++)
      if (counters[index] != 0)
        fail($sformatf("counter at %h is %0d after reset", ADDR_A_COUNT + 12'(4 * index), counters[index]));

    apb_write(ADDR_SCRATCH, 32'hA5A5_5A5A, 1'b0);
    apb_expect(ADDR_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    apb_write(ADDR_SCRATCH, 32'h1234_5678, 1'b0);
    apb_expect(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH");
    for (int code = 0; code < bound(3); code++)
      set_region(code);
    apb_write(ADDR_REGION_SIZE, 32'd3, 1'b1);
    apb_expect(ADDR_REGION_SIZE, 32'd2, "REGION_SIZE after a write of 3");

    // Writes to read-only registers and reads of CONTROL may end either way
    apb_transfer(1'b1, ADDR_ID, 32'hFFFF_FFFF, 1'b0, data, error, waits, cut);
    note($sformatf("write of ID ends with pslverr=%b", error));
    apb_transfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, data, error, waits, cut);
    note($sformatf("write of STATUS ends with pslverr=%b", error));
    apb_transfer(1'b0, ADDR_CONTROL, 32'h0, 1'b0, data, error, waits, cut);
    note($sformatf("read of CONTROL ends with pslverr=%b, data %h", error, data));
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_read(ADDR_STATUS, 1'b0, status);
    if (status[2:0] != 3'b001)
      fail($sformatf("STATUS is %h after a write to it", status));

    // Unmapped and unaligned addresses
    unmapped = '{12'h008, 12'h00C, 12'h038, 12'h03C, 12'h100, 12'hFFC, 12'h800, 12'h040};
    for (int index = 0; index < bound(8); index++) begin
      apb_read(12'(unmapped[index]), 1'b1, data);
      apb_write(12'(unmapped[index]), 32'hDEAD_BEEF, 1'b1);
    end
    for (int offset = 1; offset < bound(4); offset++) begin
      apb_read(ADDR_ID + 12'(offset), 1'b1, data);
      apb_write(ADDR_SCRATCH + 12'(offset), 32'hDEAD_BEEF, 1'b1);
      apb_write(ADDR_REGION_SIZE + 12'(offset), 32'd0, 1'b1);
      apb_read(ADDR_A_COUNT + 12'(offset), 1'b1, data);
    end
    apb_expect(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH after unaligned writes");
    apb_expect(ADDR_REGION_SIZE, 32'd2, "REGION_SIZE after unaligned writes");

    // Writes while busy: the C link is held so the slice cannot go idle
    load_case("smoke");
    smoke_segments = int'(meta[1]);
    smoke_b_elements = int'(meta[4]);
    @(negedge clk);
    c_hold = 1 << 30;
    start_job();
    while (a_job_accepted < (a_total < 4 ? a_total : 4))
      @(posedge clk);
    apb_read(ADDR_STATUS, 1'b0, status);
    if (status[STATUS_IDLE])
      fail("STATUS.IDLE set while rows are in the slice");
    apb_write(ADDR_REGION_SIZE, 32'd0, 1'b1);
    apb_expect(ADDR_REGION_SIZE, 32'd2, "REGION_SIZE after a write while busy");
    apb_write(ADDR_CONTROL, CONTROL_FLUSH, 1'b1);
    apb_write(ADDR_CONTROL, CONTROL_CLEAR, 1'b0);
    apb_read(ADDR_STATUS, 1'b0, status);
    if (status[STATUS_FLUSHING])
      fail("STATUS.FLUSHING set after a refused flush");
    @(negedge clk);
    c_hold = 0;
    wait_job("smoke with busy writes", 200000);
    wait_idle("smoke");

    // Counters of the first job from a cold cache
    read_counters(counters);
    note($sformatf("counters: A %0d, B %0d, C %0d, hit %0d, retry %0d, fill %0d",
             counters[0], counters[1], counters[2], counters[3], counters[4], counters[5]));
    if (counters[0] != a_accepted)
      fail($sformatf("A_COUNT is %0d, %0d A elements were accepted", counters[0], a_accepted));
    if (counters[1] != smoke_b_elements)
      fail($sformatf("B_COUNT is %0d, the job merges %0d B elements", counters[1], smoke_b_elements));
    if (counters[2] != c_elements)
      fail($sformatf("C_COUNT is %0d, %0d C elements were received", counters[2], c_elements));
    if (counters[3] < counters[1])
      fail($sformatf("HIT_COUNT %0d is below B_COUNT %0d", counters[3], counters[1]));
    if (counters[4] == 0)
      fail("RETRY_COUNT is 0 after a job on a cold cache");
    if (counters[5] != fills)
      fail($sformatf("FILL_COUNT is %0d, the fabric took %0d fill requests", counters[5], fills));
    if (counters[5] < smoke_segments)
      fail($sformatf("FILL_COUNT %0d is below the %0d segments the job needs", counters[5], smoke_segments));

    // Flush while idle, then the second job with new B values
    @(negedge clk);
    flush_low_run = 0;
    flush_low_max = 0;
    flush_watch = 1'b1;
    apb_write(ADDR_CONTROL, CONTROL_FLUSH, 1'b0);
    load_case("job2");
    run_job("job2 after a flush", 200000);
    if (flush_low_max < TAG_SETS - 1)
      fail($sformatf("a_ready was low for only %0d cycles around the flush", flush_low_max));
    wait_idle("job2");
    apb_read(ADDR_STATUS, 1'b0, status);
    if (status[STATUS_FLUSHING])
      fail("STATUS.FLUSHING still set after the flush");
    read_counters(counters);
    if (counters[0] != a_accepted)
      fail($sformatf("A_COUNT is %0d after job2, %0d A elements were accepted", counters[0], a_accepted));
    if (counters[2] != c_elements)
      fail($sformatf("C_COUNT is %0d after job2, %0d C elements were received", counters[2], c_elements));
    if (counters[5] != fills)
      fail($sformatf("FILL_COUNT is %0d after job2, the fabric took %0d fill requests", counters[5], fills));
    apb_expect(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH at the end");
  endtask

  // Single-pass rows of exactly eight elements while every intake is still
  // fresh from reset, so element 7 of each row sits in intake entry 7. Ways 2
  // and 3 meet on every column with products 2 to 9 binades apart, and way 7
  // reads a B row of 4,096 elements, whose length has bit 12 set. Columns 0
  // to 7 hold every way's product, so the rows are cut by a core reset once
  // their first eight beats have been checked.
  task automatic intake_rows_cut_by_reset();
    bit     checked;
    longint start;

    define_brow(16'h4000, 8, 0, 1);
    define_brow(16'h4001, 8, 0, 1);
    define_brow(16'h4002, 8, 0, 1);
    define_brow(16'h4003, 4096, 0, 1);
    job_begin();
    for (int row = 0; row < bound(16); row++)
      for (int element = 0; element < bound(8); element++)
        case (element)
          2:       job_element(16'h7400 + row, 16'h4001, row % 2 == 0 ? 1 : -1, 1'b0);
          3:       job_element(16'h7400 + row, 16'h4002, 16 << (row % 4), 1'b0);
          7:       job_element(16'h7400 + row, 16'h4003, 1, 1'b1);
          default: job_element(16'h7400 + row, 16'h4000, 1, 1'b0);
        endcase
    job_end();
    start_job();
    start = cycle;
    do begin
      @(posedge clk);
      checked = a_index == a_total;
      for (int row = 0; row < bound(16); row++)
        if (row_pos[16'h7400 + row] < 8)
          checked = 1'b0;
      if (cycle - start > 20000)
        break;
    end while (!checked);
    if (!checked)
      fail("intake rows: the first eight beats of every row did not arrive in 20000 cycles");
    note($sformatf("intake rows: first eight beats of 16 rows checked after %0d cycles", cycle - a_job_first));

    @(negedge clk);
    a_run = 1'b0;
    core_reset_assert();
    core_reset_release_after(reset_clk_cycles());
    repeat (TAG_SETS + 40) @(negedge clk);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          cut;

    intake_rows_cut_by_reset();

    apb_write(ADDR_SCRATCH, 32'h1234_ABCD, 1'b0);
    set_region(1);
    mixed_job(16'h6000, 24);
    start_job();
    traffic_for_random_time("core reset in traffic");

    // Minimum-length core reset, with a core access that starts inside it
    core_reset_assert();
    fork
      begin
        apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b0, data, error, waits, cut);
        if (!error)
          fail("STATUS read that started in core reset ended without pslverr");
      end
      replace_job_in_reset(16'h6800);
      core_reset_release_after(reset_clk_cycles());
    join
    wait_job("job after the core reset", 200000);
    wait_idle("job after the core reset");
    apb_expect(ADDR_A_COUNT, 32'(a_total), "A_COUNT after the core reset and one job");
    apb_expect(ADDR_REGION_SIZE, 32'd2, "REGION_SIZE after the core reset");
    apb_expect(ADDR_SCRATCH, 32'h1234_ABCD, "SCRATCH after the core reset");

    cut_write_sweep(1'b1, 1'b0);
    core_reset_cut_sweep(1'b0);
    core_reset_cut_sweep(1'b1);

    // A job after the sweep's resets
    set_region(2);
    mixed_job(16'h6000, 12);
    run_job("job after the sweep", 200000);
  endtask

  task automatic test_reset_apb();
    apb_write(ADDR_SCRATCH, 32'h1234_ABCD, 1'b0);
    set_region(1);
    mixed_job(16'h6000, 24);
    start_job();
    traffic_for_random_time("APB reset in traffic");

    // Minimum-length APB reset with a write offered while it is low
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_SCRATCH;
    apb_pwdata = 32'hBAD0_0001;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (RESET_PCLK_CYCLES - 2) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    presetn = 1'b1;

    // Accesses from the first cycle after the reset
    apb_post(1'b0, ADDR_ID, 32'h0, 1'b1, 1'b1, 1'b0);
    if (apb_result_data != ID_VALUE)
      fail($sformatf("ID reads %h in the first cycle after the APB reset", apb_result_data));
    apb_expect(ADDR_SCRATCH, SCRATCH_RESET, "SCRATCH after the APB reset");
    apb_expect(ADDR_REGION_SIZE, 32'd1, "REGION_SIZE after the APB reset");

    wait_job("job through the APB reset", 200000);
    wait_idle("job through the APB reset");
    apb_expect(ADDR_A_COUNT, 32'(a_accepted), "A_COUNT after the APB reset");

    cut_write_sweep(1'b0, 1'b1);

    set_region(0);
    mixed_job(16'h6800, 12);
    run_job("job after the sweep", 200000);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;

    apb_write(ADDR_SCRATCH, 32'h1234_ABCD, 1'b0);
    set_region(1);
    mixed_job(16'h6000, 24);
    start_job();
    traffic_for_random_time("both resets in traffic");

    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      replace_job_in_reset(16'h6800);
      repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    join
    while (real'(reset_low_cycles) < real'(reset_clk_cycles()))
      @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_post(1'b0, ADDR_ID, 32'h0, 1'b1, 1'b1, 1'b0);
    if (apb_result_data != ID_VALUE)
      fail($sformatf("ID reads %h in the first cycle after both resets", apb_result_data));
    apb_expect(ADDR_SCRATCH, SCRATCH_RESET, "SCRATCH after both resets");
    apb_read_core_up(ADDR_REGION_SIZE, data);
    if (data != 32'd2)
      fail($sformatf("REGION_SIZE is %0d after both resets", data));

    wait_job("job after both resets", 200000);
    wait_idle("job after both resets");
    apb_expect(ADDR_A_COUNT, 32'(a_total), "A_COUNT after both resets and one job");

    cut_write_sweep(1'b1, 1'b1);

    set_region(2);
    mixed_job(16'h6000, 12);
    run_job("job after the sweep", 200000);
  endtask

  // Long rows at one region per group. Rows 0, 1 and 3 hold their regions
  // for hundreds of cycles and row 2 for a few tens. Row 4 finds no group
  // with a free region, so it waits and must go to the group of row 2.
  task automatic long_row_waits_for_region();
    int n;
    int lanes;

    set_region(2);
    for (int index = 0; index < bound(MERGE_WAYS); index++)
      define_brow(16'h4600 + index, 32, 0, 1);
    define_brow(16'h4610, 1, 0, 1);
    n = MERGE_WAYS + 1;
    job_begin();
    for (int row = 0; row < bound(5); row++)
      for (int element = 0; element < n; element++)
        job_element(16'h7900 + row, (row == 2 || row == 4) ? 16'h4610 : 16'h4600 + element % MERGE_WAYS,
                    random_weight(), element == n - 1);
    job_end();
    run_job("long row waiting for a region", 20000);
    wait_idle("long row waiting for a region");

    lanes = 0;
    for (int row = 0; row < bound(4); row++)
      if (row_lane[16'h7900 + row] >= 0)
        lanes |= 1 << row_lane[16'h7900 + row];
    if (lanes != 4'b1111)
      fail($sformatf("long rows at one region per group ended on lanes %0d %0d %0d %0d, expected four lanes",
                     row_lane[16'h7900], row_lane[16'h7901], row_lane[16'h7902], row_lane[16'h7903]));
    if (row_lane[16'h7904] != row_lane[16'h7902])
      fail($sformatf("the long row that waited for a region ended on lane %0d, the first free region is in group %0d",
                     row_lane[16'h7904], row_lane[16'h7902]));
  endtask

  // One row that stores more than 128 elements in a 256-entry region
  task automatic row_of_140_elements();
    int n;

    for (int index = 0; index < bound(40); index++)
      define_brow(16'h4620 + index, 1 + index % 3, index % 13, 1);
    n = 128 + MERGE_WAYS + 4;
    job_begin();
    for (int element = 0; element < n; element++)
      job_element(16'h7910, 16'h4620 + element % 40, random_weight(), element == n - 1);
    job_end();
    run_job("row of 140 elements", 40000);
    wait_idle("row of 140 elements");
  endtask

  // Rows of 15 elements at 64-entry regions, so every tile of a group runs
  // passes at once. The last of each row's eight stores often waits for a
  // partial-buffer credit behind the group's ring traffic, and the first pass
  // reads that element. Each last element has a B row of its own, so a read
  // of a stale region entry shows in C.
  task automatic rows_storing_behind_ring_traffic();
    int n;
    int rows;

    set_region(0);
    for (int index = 0; index < bound(MERGE_WAYS - 1); index++)
      define_brow(16'h4700 + index, 8, 300 + 2 * index, 3);
    for (int index = 0; index < bound(MERGE_WAYS - 1); index++)
      define_brow(16'h4710 + index, 5, 5 * index, 1);
    rows = 32;
    for (int row = 0; row < bound(rows); row++)
      define_brow(16'h4740 + row, 1, 1000 + row, 1);
    n = 2 * MERGE_WAYS - 1;
    job_begin();
    for (int row = 0; row < bound(rows); row++)
      for (int element = 0; element < n; element++)
        job_element(16'h7A00 + row,
                    element == n - 1 ? 16'h4740 + row
                    : element < MERGE_WAYS - 1 ? 16'h4700 + element : 16'h4710 + element - (MERGE_WAYS - 1),
                    random_weight(), element == n - 1);
    job_end();
    run_job("rows storing behind ring traffic", 20000);
    wait_idle("rows storing behind ring traffic");
  endtask

  task automatic test_workload();
    logic [31:0] first [6];
    logic [31:0] second [6];
    logic [31:0] third [6];
    longint      cycles;
    real         rate;

    load_case("workload");
    if (int'(meta[3]) != region_code)
      set_region(int'(meta[3]));
    read_counters(first);
    run_job("workload, cold", 1000000);
    wait_idle("workload, cold");
    read_counters(second);

    index_rows();
    start_job();
    wait_job("workload, warm", 1000000);
    wait_idle("workload, warm");
    read_counters(third);

    cycles = c_job_last - a_job_first + 1;
    rate = real'(meta[4]) / real'(cycles);
    note($sformatf("workload cold: A %0d, B %0d, C %0d, hit %0d, retry %0d, fill %0d",
             second[0] - first[0], second[1] - first[1], second[2] - first[2],
             second[3] - first[3], second[4] - first[4], second[5] - first[5]));
    note($sformatf("workload warm: A %0d, B %0d, C %0d, hit %0d, retry %0d, fill %0d",
             third[0] - second[0], third[1] - second[1], third[2] - second[2],
             third[3] - second[3], third[4] - second[4], third[5] - second[5]));
    if (third[1] - second[1] != meta[4])
      fail($sformatf("B_COUNT grew by %0d in the warm run, the case merges %0d", third[1] - second[1], meta[4]));
    note($sformatf("workload warm run: %0d B elements in %0d cycles", meta[4], cycles));
    note($sformatf("FIGURE cycles %0d", cycles));
    note($sformatf("FIGURE b_elements_per_cycle %0.3f", rate));
    note($sformatf("FIGURE workload_start_ns %0.1f", a_job_first_ns));
    note($sformatf("FIGURE workload_end_ns %0.1f", c_job_last_ns));

    // The merge tile's own sign-off bench is this run alone, so the run goes
    // on after the measurement with traffic for the tile's corners. The flush
    // drops the workload's B rows, whose numbers the next case reuses.
    apb_write(ADDR_CONTROL, CONTROL_FLUSH, 1'b0);
    run_case("empty", 100000);
    long_row_waits_for_region();
    row_of_140_elements();
    rows_storing_behind_ring_traffic();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int unsigned seed;

    errors = 0;
    finished = 1'b0;
    runtime_zero = 0;
    apb_busy = 1'b0;
    cycle = 0;
    watchdog_cycles = 2000000;
    reset_low_cycles = 0;
    reset_high_cycles = 0;
    core_reset_seen = 1'b0;
    apb_reset_low_cycles = 0;
    a_run = 1'b0;
    a_index = 0;
    a_total = 0;
    c_total = 0;
    a_gap_percent = 0;
    a_offered = 1'b0;
    a_accepted = 0;
    a_job_accepted = 0;
    a_job_first = -1;
    c_stall_percent = 0;
    c_hold = 0;
    c_elements = 0;
    c_job_elements = 0;
    c_job_beats = 0;
    c_job_last = -1;
    fill_req_stall_percent = 0;
    fill_rsp_extra = 0;
    fill_last_due = 0;
    fill_rsp_busy = 1'b0;
    fills = 0;
    fill_check_lines = 1'b1;
    flush_watch = 1'b0;
    flush_low_run = 0;
    flush_low_max = 0;
    c_pending = 1'b0;
    c_pending_beat = '0;
    fill_pending = 1'b0;
    fill_pending_addr = '0;
    rows_total = 0;
    rows_done = 0;
    region_code = 2;

    rst_n = 1'b0;
    presetn = 1'b0;
    a_valid = 1'b0;
    a_data = '0;
    a_last = 1'b0;
    c_ready = 1'b1;
    fill_req_ready = 1'b0;
    fill_rsp_valid = 1'b0;
    fill_rsp_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test))
      test = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, MERGE_WAYS %0d", test, seed, period_ns, MERGE_WAYS));

    // Power-on reset of both domains at the minimum length
    repeat (reset_clk_cycles()) @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (TAG_SETS + 40) @(negedge clk);

    case (test)
      "smoke":       run_case("smoke", 200000);
      "random":      run_case("random", 1500000);
      "multipass":   run_case("multipass", 800000);
      "windows":     test_windows();
      "empty":       run_case("empty", 100000);
      "stall":       test_stall();
      "contention":  test_contention();
      "apb":         test_apb();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_both":  test_reset_both();
      "workload":    test_workload();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    if (test != "workload")
      note($sformatf("FIGURE cycles %0d", cycle));
    finish_run();
  end

endmodule
