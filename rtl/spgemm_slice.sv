// ----------------------------------------------------------------------------
// spgemm_slice.sv  Top level of the sparse matrix multiply slice
// ----------------------------------------------------------------------------

module spgemm_slice
  import spgemm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // A input
  input  logic          a_valid,
  output logic          a_ready,
  input  logic [63:0]   a_data,
  input  logic          a_last,

  // C output
  output logic          c_valid,
  input  logic          c_ready,
  output logic [255:0]  c_data,
  output logic [3:0]    c_keep,
  output logic [3:0]    c_last,

  // Fill links
  output logic          fill_req_valid,
  input  logic          fill_req_ready,
  output logic [29:0]   fill_req_addr,
  input  logic          fill_rsp_valid,
  output logic          fill_rsp_ready,
  input  logic [127:0]  fill_rsp_data,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  localparam int GROUP_SIZE = TILES / GROUPS;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Each pin is synchronized in its own domain and in the other one. The
  // core reset then passes a root register at the spine centre and a
  // register beside each tile and each top unit.

  logic                core_sync_n;
  logic                core_root_n;
  logic [TILES-1:0]    tile_rst_n;
  logic                dispatch_rst_n;
  logic                cache_rst_n;
  logic                collect_rst_n;
  logic [TILES-1:0]    slice_rst_n;
  logic [BANKS-1:0]    bank_rst_n;
  logic [GROUPS-1:0]   merger_rst_n;
  logic                regs_rst_n;
  logic [GROUPS-1:0]   group_rst_n;
  logic                apb_rst_n;
  logic                apb_rst_n_core;
  logic                core_rst_n_apb;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  reset_sync u_apb_reset_in_core (
    .clk       (clk),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n_core)
  );

  reset_sync u_core_reset_in_apb (
    .clk       (pclk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_apb)
  );

  always_ff @(posedge clk) begin
    core_root_n <= core_sync_n;
  end

  // Every copy passes two registers after the root, so that the wire from
  // the root at the west end to a copy at the east end has two cycles: in
  // run P11's placement core_root_n reached tile_rst_n[15], 1,030 um east,
  // 79 ps late in one cycle. All copies still leave reset in the same cycle.
  logic [TILES-1:0]  tile_rst_pre;
  logic              dispatch_rst_pre;
  logic              cache_rst_pre;
  logic              collect_rst_pre;
  logic [TILES-1:0]  slice_rst_pre;
  logic [BANKS-1:0]  bank_rst_pre;
  logic [GROUPS-1:0] merger_rst_pre;
  logic              regs_rst_pre;
  logic [GROUPS-1:0] group_rst_pre;

  always_ff @(posedge clk) begin
    tile_rst_pre <= {TILES{core_root_n}};
    dispatch_rst_pre <= core_root_n;
    cache_rst_pre <= core_root_n;
    collect_rst_pre <= core_root_n;
    slice_rst_pre <= {TILES{core_root_n}};
    bank_rst_pre <= {BANKS{core_root_n}};
    merger_rst_pre <= {GROUPS{core_root_n}};
    regs_rst_pre <= core_root_n;
    group_rst_pre <= {GROUPS{core_root_n}};
  end

  always_ff @(posedge clk) begin
    tile_rst_n <= tile_rst_pre;
    dispatch_rst_n <= dispatch_rst_pre;
    cache_rst_n <= cache_rst_pre;
    collect_rst_n <= collect_rst_pre;
    // One copy for each spine slice, bank and group merger: in run P4's
    // placement the single cache and collector reset registers reached
    // their far loads through some 30 buffers (-357 ps at out_credit).
    slice_rst_n <= slice_rst_pre;
    bank_rst_n <= bank_rst_pre;
    merger_rst_n <= merger_rst_pre;
    regs_rst_n <= regs_rst_pre;
    group_rst_n <= group_rst_pre;
  end

  // --------------------------------------------------------------------------
  // Tile links
  // --------------------------------------------------------------------------

  logic [TILES-1:0]                 dsp_valid;
  logic [TILES-1:0][63:0]           dsp_data;
  logic [TILES-1:0]                 dsp_last;
  logic [TILES-1:0]                 dsp_credit;
  logic [TILES-1:0]                 dsp_row_credit;
  logic [TILES-1:0]                 dsp_multi_done;
  logic [TILES-1:0]                 dsp_idle;

  logic [TILES-1:0]                 req_valid;
  logic [TILES-1:0][LINE_BITS-1:0]  req_line;
  logic [TILES-1:0][1:0]            req_word;
  logic [TILES-1:0][WAY_BITS-1:0]   req_way;
  logic [TILES-1:0][2:0]            req_entry;
  logic [TILES-1:0]                 rsp_valid;
  logic [TILES-1:0]                 rsp_ok;
  logic [TILES-1:0][WAY_BITS-1:0]   rsp_way;
  logic [TILES-1:0][2:0]            rsp_entry;
  logic [TILES-1:0][WORD_BITS-1:0]  rsp_data;

  logic [GROUPS-1:0][1:0]           par_region_size;
  logic [TILES-1:0]                 par_region_req;
  logic [TILES-1:0]                 par_region_grant;
  logic [GROUPS-1:0][7:0]           par_region_base;
  logic [TILES-1:0]                 par_region_release;
  logic [TILES-1:0]                 par_req_valid;
  logic [TILES-1:0]                 par_req_write;
  logic [TILES-1:0][7:0]            par_req_addr;
  logic [TILES-1:0][63:0]           par_req_data;
  logic [TILES-1:0]                 par_credit;
  logic [TILES-1:0]                 par_rd_valid;
  logic [GROUPS-1:0][63:0]          par_rd_data;

  logic [TILES-1:0]                 out_valid;
  logic [TILES-1:0][63:0]           out_data;
  logic [TILES-1:0]                 out_keep;
  logic [TILES-1:0]                 out_last;
  logic [TILES-1:0]                 out_credit;

  logic [TILES-1:0]                 perf_b_elem;
  logic [TILES-1:0]                 perf_retry;
  logic [TILES-1:0]                 perf_hit;
  logic [TILES-1:0]                 perf_overflow;
  logic [TILES-1:0][15:0]           perf_overflow_row;

  logic [TILES:0][3:0]              scan_link;

  // --------------------------------------------------------------------------
  // Merge tiles
  // --------------------------------------------------------------------------

  merge_tile u_tile_0 (
    .clk                (clk),
    .rst_n              (tile_rst_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[0]),
    .scan_out           (scan_link[1]),
    .dsp_valid          (dsp_valid[0]),
    .dsp_data           (dsp_data[0]),
    .dsp_last           (dsp_last[0]),
    .dsp_credit         (dsp_credit[0]),
    .dsp_row_credit     (dsp_row_credit[0]),
    .dsp_multi_done     (dsp_multi_done[0]),
    .dsp_idle           (dsp_idle[0]),
    .req_valid          (req_valid[0]),
    .req_line           (req_line[0]),
    .req_word           (req_word[0]),
    .req_way            (req_way[0]),
    .req_entry          (req_entry[0]),
    .rsp_valid          (rsp_valid[0]),
    .rsp_ok             (rsp_ok[0]),
    .rsp_way            (rsp_way[0]),
    .rsp_entry          (rsp_entry[0]),
    .rsp_data           (rsp_data[0]),
    .par_region_size    (par_region_size[0]),
    .par_region_req     (par_region_req[0]),
    .par_region_grant   (par_region_grant[0]),
    .par_region_base    (par_region_base[0]),
    .par_region_release (par_region_release[0]),
    .par_req_valid      (par_req_valid[0]),
    .par_req_write      (par_req_write[0]),
    .par_req_addr       (par_req_addr[0]),
    .par_req_data       (par_req_data[0]),
    .par_credit         (par_credit[0]),
    .par_rd_valid       (par_rd_valid[0]),
    .par_rd_data        (par_rd_data[0]),
    .out_valid          (out_valid[0]),
    .out_data           (out_data[0]),
    .out_keep           (out_keep[0]),
    .out_last           (out_last[0]),
    .out_credit         (out_credit[0]),
    .perf_b_elem        (perf_b_elem[0]),
    .perf_retry         (perf_retry[0]),
    .perf_hit           (perf_hit[0]),
    .perf_overflow      (perf_overflow[0]),
    .perf_overflow_row  (perf_overflow_row[0])
  );

  merge_tile u_tile_1 (
    .clk                (clk),
    .rst_n              (tile_rst_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[1]),
    .scan_out           (scan_link[2]),
    .dsp_valid          (dsp_valid[1]),
    .dsp_data           (dsp_data[1]),
    .dsp_last           (dsp_last[1]),
    .dsp_credit         (dsp_credit[1]),
    .dsp_row_credit     (dsp_row_credit[1]),
    .dsp_multi_done     (dsp_multi_done[1]),
    .dsp_idle           (dsp_idle[1]),
    .req_valid          (req_valid[1]),
    .req_line           (req_line[1]),
    .req_word           (req_word[1]),
    .req_way            (req_way[1]),
    .req_entry          (req_entry[1]),
    .rsp_valid          (rsp_valid[1]),
    .rsp_ok             (rsp_ok[1]),
    .rsp_way            (rsp_way[1]),
    .rsp_entry          (rsp_entry[1]),
    .rsp_data           (rsp_data[1]),
    .par_region_size    (par_region_size[0]),
    .par_region_req     (par_region_req[1]),
    .par_region_grant   (par_region_grant[1]),
    .par_region_base    (par_region_base[0]),
    .par_region_release (par_region_release[1]),
    .par_req_valid      (par_req_valid[1]),
    .par_req_write      (par_req_write[1]),
    .par_req_addr       (par_req_addr[1]),
    .par_req_data       (par_req_data[1]),
    .par_credit         (par_credit[1]),
    .par_rd_valid       (par_rd_valid[1]),
    .par_rd_data        (par_rd_data[0]),
    .out_valid          (out_valid[1]),
    .out_data           (out_data[1]),
    .out_keep           (out_keep[1]),
    .out_last           (out_last[1]),
    .out_credit         (out_credit[1]),
    .perf_b_elem        (perf_b_elem[1]),
    .perf_retry         (perf_retry[1]),
    .perf_hit           (perf_hit[1]),
    .perf_overflow      (perf_overflow[1]),
    .perf_overflow_row  (perf_overflow_row[1])
  );

  merge_tile u_tile_2 (
    .clk                (clk),
    .rst_n              (tile_rst_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[2]),
    .scan_out           (scan_link[3]),
    .dsp_valid          (dsp_valid[2]),
    .dsp_data           (dsp_data[2]),
    .dsp_last           (dsp_last[2]),
    .dsp_credit         (dsp_credit[2]),
    .dsp_row_credit     (dsp_row_credit[2]),
    .dsp_multi_done     (dsp_multi_done[2]),
    .dsp_idle           (dsp_idle[2]),
    .req_valid          (req_valid[2]),
    .req_line           (req_line[2]),
    .req_word           (req_word[2]),
    .req_way            (req_way[2]),
    .req_entry          (req_entry[2]),
    .rsp_valid          (rsp_valid[2]),
    .rsp_ok             (rsp_ok[2]),
    .rsp_way            (rsp_way[2]),
    .rsp_entry          (rsp_entry[2]),
    .rsp_data           (rsp_data[2]),
    .par_region_size    (par_region_size[0]),
    .par_region_req     (par_region_req[2]),
    .par_region_grant   (par_region_grant[2]),
    .par_region_base    (par_region_base[0]),
    .par_region_release (par_region_release[2]),
    .par_req_valid      (par_req_valid[2]),
    .par_req_write      (par_req_write[2]),
    .par_req_addr       (par_req_addr[2]),
    .par_req_data       (par_req_data[2]),
    .par_credit         (par_credit[2]),
    .par_rd_valid       (par_rd_valid[2]),
    .par_rd_data        (par_rd_data[0]),
    .out_valid          (out_valid[2]),
    .out_data           (out_data[2]),
    .out_keep           (out_keep[2]),
    .out_last           (out_last[2]),
    .out_credit         (out_credit[2]),
    .perf_b_elem        (perf_b_elem[2]),
    .perf_retry         (perf_retry[2]),
    .perf_hit           (perf_hit[2]),
    .perf_overflow      (perf_overflow[2]),
    .perf_overflow_row  (perf_overflow_row[2])
  );

  merge_tile u_tile_3 (
    .clk                (clk),
    .rst_n              (tile_rst_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[3]),
    .scan_out           (scan_link[4]),
    .dsp_valid          (dsp_valid[3]),
    .dsp_data           (dsp_data[3]),
    .dsp_last           (dsp_last[3]),
    .dsp_credit         (dsp_credit[3]),
    .dsp_row_credit     (dsp_row_credit[3]),
    .dsp_multi_done     (dsp_multi_done[3]),
    .dsp_idle           (dsp_idle[3]),
    .req_valid          (req_valid[3]),
    .req_line           (req_line[3]),
    .req_word           (req_word[3]),
    .req_way            (req_way[3]),
    .req_entry          (req_entry[3]),
    .rsp_valid          (rsp_valid[3]),
    .rsp_ok             (rsp_ok[3]),
    .rsp_way            (rsp_way[3]),
    .rsp_entry          (rsp_entry[3]),
    .rsp_data           (rsp_data[3]),
    .par_region_size    (par_region_size[0]),
    .par_region_req     (par_region_req[3]),
    .par_region_grant   (par_region_grant[3]),
    .par_region_base    (par_region_base[0]),
    .par_region_release (par_region_release[3]),
    .par_req_valid      (par_req_valid[3]),
    .par_req_write      (par_req_write[3]),
    .par_req_addr       (par_req_addr[3]),
    .par_req_data       (par_req_data[3]),
    .par_credit         (par_credit[3]),
    .par_rd_valid       (par_rd_valid[3]),
    .par_rd_data        (par_rd_data[0]),
    .out_valid          (out_valid[3]),
    .out_data           (out_data[3]),
    .out_keep           (out_keep[3]),
    .out_last           (out_last[3]),
    .out_credit         (out_credit[3]),
    .perf_b_elem        (perf_b_elem[3]),
    .perf_retry         (perf_retry[3]),
    .perf_hit           (perf_hit[3]),
    .perf_overflow      (perf_overflow[3]),
    .perf_overflow_row  (perf_overflow_row[3])
  );

  merge_tile u_tile_4 (
    .clk                (clk),
    .rst_n              (tile_rst_n[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[4]),
    .scan_out           (scan_link[5]),
    .dsp_valid          (dsp_valid[4]),
    .dsp_data           (dsp_data[4]),
    .dsp_last           (dsp_last[4]),
    .dsp_credit         (dsp_credit[4]),
    .dsp_row_credit     (dsp_row_credit[4]),
    .dsp_multi_done     (dsp_multi_done[4]),
    .dsp_idle           (dsp_idle[4]),
    .req_valid          (req_valid[4]),
    .req_line           (req_line[4]),
    .req_word           (req_word[4]),
    .req_way            (req_way[4]),
    .req_entry          (req_entry[4]),
    .rsp_valid          (rsp_valid[4]),
    .rsp_ok             (rsp_ok[4]),
    .rsp_way            (rsp_way[4]),
    .rsp_entry          (rsp_entry[4]),
    .rsp_data           (rsp_data[4]),
    .par_region_size    (par_region_size[1]),
    .par_region_req     (par_region_req[4]),
    .par_region_grant   (par_region_grant[4]),
    .par_region_base    (par_region_base[1]),
    .par_region_release (par_region_release[4]),
    .par_req_valid      (par_req_valid[4]),
    .par_req_write      (par_req_write[4]),
    .par_req_addr       (par_req_addr[4]),
    .par_req_data       (par_req_data[4]),
    .par_credit         (par_credit[4]),
    .par_rd_valid       (par_rd_valid[4]),
    .par_rd_data        (par_rd_data[1]),
    .out_valid          (out_valid[4]),
    .out_data           (out_data[4]),
    .out_keep           (out_keep[4]),
    .out_last           (out_last[4]),
    .out_credit         (out_credit[4]),
    .perf_b_elem        (perf_b_elem[4]),
    .perf_retry         (perf_retry[4]),
    .perf_hit           (perf_hit[4]),
    .perf_overflow      (perf_overflow[4]),
    .perf_overflow_row  (perf_overflow_row[4])
  );

  merge_tile u_tile_5 (
    .clk                (clk),
    .rst_n              (tile_rst_n[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[5]),
    .scan_out           (scan_link[6]),
    .dsp_valid          (dsp_valid[5]),
    .dsp_data           (dsp_data[5]),
    .dsp_last           (dsp_last[5]),
    .dsp_credit         (dsp_credit[5]),
    .dsp_row_credit     (dsp_row_credit[5]),
    .dsp_multi_done     (dsp_multi_done[5]),
    .dsp_idle           (dsp_idle[5]),
    .req_valid          (req_valid[5]),
    .req_line           (req_line[5]),
    .req_word           (req_word[5]),
    .req_way            (req_way[5]),
    .req_entry          (req_entry[5]),
    .rsp_valid          (rsp_valid[5]),
    .rsp_ok             (rsp_ok[5]),
    .rsp_way            (rsp_way[5]),
    .rsp_entry          (rsp_entry[5]),
    .rsp_data           (rsp_data[5]),
    .par_region_size    (par_region_size[1]),
    .par_region_req     (par_region_req[5]),
    .par_region_grant   (par_region_grant[5]),
    .par_region_base    (par_region_base[1]),
    .par_region_release (par_region_release[5]),
    .par_req_valid      (par_req_valid[5]),
    .par_req_write      (par_req_write[5]),
    .par_req_addr       (par_req_addr[5]),
    .par_req_data       (par_req_data[5]),
    .par_credit         (par_credit[5]),
    .par_rd_valid       (par_rd_valid[5]),
    .par_rd_data        (par_rd_data[1]),
    .out_valid          (out_valid[5]),
    .out_data           (out_data[5]),
    .out_keep           (out_keep[5]),
    .out_last           (out_last[5]),
    .out_credit         (out_credit[5]),
    .perf_b_elem        (perf_b_elem[5]),
    .perf_retry         (perf_retry[5]),
    .perf_hit           (perf_hit[5]),
    .perf_overflow      (perf_overflow[5]),
    .perf_overflow_row  (perf_overflow_row[5])
  );

  merge_tile u_tile_6 (
    .clk                (clk),
    .rst_n              (tile_rst_n[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[6]),
    .scan_out           (scan_link[7]),
    .dsp_valid          (dsp_valid[6]),
    .dsp_data           (dsp_data[6]),
    .dsp_last           (dsp_last[6]),
    .dsp_credit         (dsp_credit[6]),
    .dsp_row_credit     (dsp_row_credit[6]),
    .dsp_multi_done     (dsp_multi_done[6]),
    .dsp_idle           (dsp_idle[6]),
    .req_valid          (req_valid[6]),
    .req_line           (req_line[6]),
    .req_word           (req_word[6]),
    .req_way            (req_way[6]),
    .req_entry          (req_entry[6]),
    .rsp_valid          (rsp_valid[6]),
    .rsp_ok             (rsp_ok[6]),
    .rsp_way            (rsp_way[6]),
    .rsp_entry          (rsp_entry[6]),
    .rsp_data           (rsp_data[6]),
    .par_region_size    (par_region_size[1]),
    .par_region_req     (par_region_req[6]),
    .par_region_grant   (par_region_grant[6]),
    .par_region_base    (par_region_base[1]),
    .par_region_release (par_region_release[6]),
    .par_req_valid      (par_req_valid[6]),
    .par_req_write      (par_req_write[6]),
    .par_req_addr       (par_req_addr[6]),
    .par_req_data       (par_req_data[6]),
    .par_credit         (par_credit[6]),
    .par_rd_valid       (par_rd_valid[6]),
    .par_rd_data        (par_rd_data[1]),
    .out_valid          (out_valid[6]),
    .out_data           (out_data[6]),
    .out_keep           (out_keep[6]),
    .out_last           (out_last[6]),
    .out_credit         (out_credit[6]),
    .perf_b_elem        (perf_b_elem[6]),
    .perf_retry         (perf_retry[6]),
    .perf_hit           (perf_hit[6]),
    .perf_overflow      (perf_overflow[6]),
    .perf_overflow_row  (perf_overflow_row[6])
  );

  merge_tile u_tile_7 (
    .clk                (clk),
    .rst_n              (tile_rst_n[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[7]),
    .scan_out           (scan_link[8]),
    .dsp_valid          (dsp_valid[7]),
    .dsp_data           (dsp_data[7]),
    .dsp_last           (dsp_last[7]),
    .dsp_credit         (dsp_credit[7]),
    .dsp_row_credit     (dsp_row_credit[7]),
    .dsp_multi_done     (dsp_multi_done[7]),
    .dsp_idle           (dsp_idle[7]),
    .req_valid          (req_valid[7]),
    .req_line           (req_line[7]),
    .req_word           (req_word[7]),
    .req_way            (req_way[7]),
    .req_entry          (req_entry[7]),
    .rsp_valid          (rsp_valid[7]),
    .rsp_ok             (rsp_ok[7]),
    .rsp_way            (rsp_way[7]),
    .rsp_entry          (rsp_entry[7]),
    .rsp_data           (rsp_data[7]),
    .par_region_size    (par_region_size[1]),
    .par_region_req     (par_region_req[7]),
    .par_region_grant   (par_region_grant[7]),
    .par_region_base    (par_region_base[1]),
    .par_region_release (par_region_release[7]),
    .par_req_valid      (par_req_valid[7]),
    .par_req_write      (par_req_write[7]),
    .par_req_addr       (par_req_addr[7]),
    .par_req_data       (par_req_data[7]),
    .par_credit         (par_credit[7]),
    .par_rd_valid       (par_rd_valid[7]),
    .par_rd_data        (par_rd_data[1]),
    .out_valid          (out_valid[7]),
    .out_data           (out_data[7]),
    .out_keep           (out_keep[7]),
    .out_last           (out_last[7]),
    .out_credit         (out_credit[7]),
    .perf_b_elem        (perf_b_elem[7]),
    .perf_retry         (perf_retry[7]),
    .perf_hit           (perf_hit[7]),
    .perf_overflow      (perf_overflow[7]),
    .perf_overflow_row  (perf_overflow_row[7])
  );

  merge_tile u_tile_8 (
    .clk                (clk),
    .rst_n              (tile_rst_n[8]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[8]),
    .scan_out           (scan_link[9]),
    .dsp_valid          (dsp_valid[8]),
    .dsp_data           (dsp_data[8]),
    .dsp_last           (dsp_last[8]),
    .dsp_credit         (dsp_credit[8]),
    .dsp_row_credit     (dsp_row_credit[8]),
    .dsp_multi_done     (dsp_multi_done[8]),
    .dsp_idle           (dsp_idle[8]),
    .req_valid          (req_valid[8]),
    .req_line           (req_line[8]),
    .req_word           (req_word[8]),
    .req_way            (req_way[8]),
    .req_entry          (req_entry[8]),
    .rsp_valid          (rsp_valid[8]),
    .rsp_ok             (rsp_ok[8]),
    .rsp_way            (rsp_way[8]),
    .rsp_entry          (rsp_entry[8]),
    .rsp_data           (rsp_data[8]),
    .par_region_size    (par_region_size[2]),
    .par_region_req     (par_region_req[8]),
    .par_region_grant   (par_region_grant[8]),
    .par_region_base    (par_region_base[2]),
    .par_region_release (par_region_release[8]),
    .par_req_valid      (par_req_valid[8]),
    .par_req_write      (par_req_write[8]),
    .par_req_addr       (par_req_addr[8]),
    .par_req_data       (par_req_data[8]),
    .par_credit         (par_credit[8]),
    .par_rd_valid       (par_rd_valid[8]),
    .par_rd_data        (par_rd_data[2]),
    .out_valid          (out_valid[8]),
    .out_data           (out_data[8]),
    .out_keep           (out_keep[8]),
    .out_last           (out_last[8]),
    .out_credit         (out_credit[8]),
    .perf_b_elem        (perf_b_elem[8]),
    .perf_retry         (perf_retry[8]),
    .perf_hit           (perf_hit[8]),
    .perf_overflow      (perf_overflow[8]),
    .perf_overflow_row  (perf_overflow_row[8])
  );

  merge_tile u_tile_9 (
    .clk                (clk),
    .rst_n              (tile_rst_n[9]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[9]),
    .scan_out           (scan_link[10]),
    .dsp_valid          (dsp_valid[9]),
    .dsp_data           (dsp_data[9]),
    .dsp_last           (dsp_last[9]),
    .dsp_credit         (dsp_credit[9]),
    .dsp_row_credit     (dsp_row_credit[9]),
    .dsp_multi_done     (dsp_multi_done[9]),
    .dsp_idle           (dsp_idle[9]),
    .req_valid          (req_valid[9]),
    .req_line           (req_line[9]),
    .req_word           (req_word[9]),
    .req_way            (req_way[9]),
    .req_entry          (req_entry[9]),
    .rsp_valid          (rsp_valid[9]),
    .rsp_ok             (rsp_ok[9]),
    .rsp_way            (rsp_way[9]),
    .rsp_entry          (rsp_entry[9]),
    .rsp_data           (rsp_data[9]),
    .par_region_size    (par_region_size[2]),
    .par_region_req     (par_region_req[9]),
    .par_region_grant   (par_region_grant[9]),
    .par_region_base    (par_region_base[2]),
    .par_region_release (par_region_release[9]),
    .par_req_valid      (par_req_valid[9]),
    .par_req_write      (par_req_write[9]),
    .par_req_addr       (par_req_addr[9]),
    .par_req_data       (par_req_data[9]),
    .par_credit         (par_credit[9]),
    .par_rd_valid       (par_rd_valid[9]),
    .par_rd_data        (par_rd_data[2]),
    .out_valid          (out_valid[9]),
    .out_data           (out_data[9]),
    .out_keep           (out_keep[9]),
    .out_last           (out_last[9]),
    .out_credit         (out_credit[9]),
    .perf_b_elem        (perf_b_elem[9]),
    .perf_retry         (perf_retry[9]),
    .perf_hit           (perf_hit[9]),
    .perf_overflow      (perf_overflow[9]),
    .perf_overflow_row  (perf_overflow_row[9])
  );

  merge_tile u_tile_10 (
    .clk                (clk),
    .rst_n              (tile_rst_n[10]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[10]),
    .scan_out           (scan_link[11]),
    .dsp_valid          (dsp_valid[10]),
    .dsp_data           (dsp_data[10]),
    .dsp_last           (dsp_last[10]),
    .dsp_credit         (dsp_credit[10]),
    .dsp_row_credit     (dsp_row_credit[10]),
    .dsp_multi_done     (dsp_multi_done[10]),
    .dsp_idle           (dsp_idle[10]),
    .req_valid          (req_valid[10]),
    .req_line           (req_line[10]),
    .req_word           (req_word[10]),
    .req_way            (req_way[10]),
    .req_entry          (req_entry[10]),
    .rsp_valid          (rsp_valid[10]),
    .rsp_ok             (rsp_ok[10]),
    .rsp_way            (rsp_way[10]),
    .rsp_entry          (rsp_entry[10]),
    .rsp_data           (rsp_data[10]),
    .par_region_size    (par_region_size[2]),
    .par_region_req     (par_region_req[10]),
    .par_region_grant   (par_region_grant[10]),
    .par_region_base    (par_region_base[2]),
    .par_region_release (par_region_release[10]),
    .par_req_valid      (par_req_valid[10]),
    .par_req_write      (par_req_write[10]),
    .par_req_addr       (par_req_addr[10]),
    .par_req_data       (par_req_data[10]),
    .par_credit         (par_credit[10]),
    .par_rd_valid       (par_rd_valid[10]),
    .par_rd_data        (par_rd_data[2]),
    .out_valid          (out_valid[10]),
    .out_data           (out_data[10]),
    .out_keep           (out_keep[10]),
    .out_last           (out_last[10]),
    .out_credit         (out_credit[10]),
    .perf_b_elem        (perf_b_elem[10]),
    .perf_retry         (perf_retry[10]),
    .perf_hit           (perf_hit[10]),
    .perf_overflow      (perf_overflow[10]),
    .perf_overflow_row  (perf_overflow_row[10])
  );

  merge_tile u_tile_11 (
    .clk                (clk),
    .rst_n              (tile_rst_n[11]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[11]),
    .scan_out           (scan_link[12]),
    .dsp_valid          (dsp_valid[11]),
    .dsp_data           (dsp_data[11]),
    .dsp_last           (dsp_last[11]),
    .dsp_credit         (dsp_credit[11]),
    .dsp_row_credit     (dsp_row_credit[11]),
    .dsp_multi_done     (dsp_multi_done[11]),
    .dsp_idle           (dsp_idle[11]),
    .req_valid          (req_valid[11]),
    .req_line           (req_line[11]),
    .req_word           (req_word[11]),
    .req_way            (req_way[11]),
    .req_entry          (req_entry[11]),
    .rsp_valid          (rsp_valid[11]),
    .rsp_ok             (rsp_ok[11]),
    .rsp_way            (rsp_way[11]),
    .rsp_entry          (rsp_entry[11]),
    .rsp_data           (rsp_data[11]),
    .par_region_size    (par_region_size[2]),
    .par_region_req     (par_region_req[11]),
    .par_region_grant   (par_region_grant[11]),
    .par_region_base    (par_region_base[2]),
    .par_region_release (par_region_release[11]),
    .par_req_valid      (par_req_valid[11]),
    .par_req_write      (par_req_write[11]),
    .par_req_addr       (par_req_addr[11]),
    .par_req_data       (par_req_data[11]),
    .par_credit         (par_credit[11]),
    .par_rd_valid       (par_rd_valid[11]),
    .par_rd_data        (par_rd_data[2]),
    .out_valid          (out_valid[11]),
    .out_data           (out_data[11]),
    .out_keep           (out_keep[11]),
    .out_last           (out_last[11]),
    .out_credit         (out_credit[11]),
    .perf_b_elem        (perf_b_elem[11]),
    .perf_retry         (perf_retry[11]),
    .perf_hit           (perf_hit[11]),
    .perf_overflow      (perf_overflow[11]),
    .perf_overflow_row  (perf_overflow_row[11])
  );

  merge_tile u_tile_12 (
    .clk                (clk),
    .rst_n              (tile_rst_n[12]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[12]),
    .scan_out           (scan_link[13]),
    .dsp_valid          (dsp_valid[12]),
    .dsp_data           (dsp_data[12]),
    .dsp_last           (dsp_last[12]),
    .dsp_credit         (dsp_credit[12]),
    .dsp_row_credit     (dsp_row_credit[12]),
    .dsp_multi_done     (dsp_multi_done[12]),
    .dsp_idle           (dsp_idle[12]),
    .req_valid          (req_valid[12]),
    .req_line           (req_line[12]),
    .req_word           (req_word[12]),
    .req_way            (req_way[12]),
    .req_entry          (req_entry[12]),
    .rsp_valid          (rsp_valid[12]),
    .rsp_ok             (rsp_ok[12]),
    .rsp_way            (rsp_way[12]),
    .rsp_entry          (rsp_entry[12]),
    .rsp_data           (rsp_data[12]),
    .par_region_size    (par_region_size[3]),
    .par_region_req     (par_region_req[12]),
    .par_region_grant   (par_region_grant[12]),
    .par_region_base    (par_region_base[3]),
    .par_region_release (par_region_release[12]),
    .par_req_valid      (par_req_valid[12]),
    .par_req_write      (par_req_write[12]),
    .par_req_addr       (par_req_addr[12]),
    .par_req_data       (par_req_data[12]),
    .par_credit         (par_credit[12]),
    .par_rd_valid       (par_rd_valid[12]),
    .par_rd_data        (par_rd_data[3]),
    .out_valid          (out_valid[12]),
    .out_data           (out_data[12]),
    .out_keep           (out_keep[12]),
    .out_last           (out_last[12]),
    .out_credit         (out_credit[12]),
    .perf_b_elem        (perf_b_elem[12]),
    .perf_retry         (perf_retry[12]),
    .perf_hit           (perf_hit[12]),
    .perf_overflow      (perf_overflow[12]),
    .perf_overflow_row  (perf_overflow_row[12])
  );

  merge_tile u_tile_13 (
    .clk                (clk),
    .rst_n              (tile_rst_n[13]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[13]),
    .scan_out           (scan_link[14]),
    .dsp_valid          (dsp_valid[13]),
    .dsp_data           (dsp_data[13]),
    .dsp_last           (dsp_last[13]),
    .dsp_credit         (dsp_credit[13]),
    .dsp_row_credit     (dsp_row_credit[13]),
    .dsp_multi_done     (dsp_multi_done[13]),
    .dsp_idle           (dsp_idle[13]),
    .req_valid          (req_valid[13]),
    .req_line           (req_line[13]),
    .req_word           (req_word[13]),
    .req_way            (req_way[13]),
    .req_entry          (req_entry[13]),
    .rsp_valid          (rsp_valid[13]),
    .rsp_ok             (rsp_ok[13]),
    .rsp_way            (rsp_way[13]),
    .rsp_entry          (rsp_entry[13]),
    .rsp_data           (rsp_data[13]),
    .par_region_size    (par_region_size[3]),
    .par_region_req     (par_region_req[13]),
    .par_region_grant   (par_region_grant[13]),
    .par_region_base    (par_region_base[3]),
    .par_region_release (par_region_release[13]),
    .par_req_valid      (par_req_valid[13]),
    .par_req_write      (par_req_write[13]),
    .par_req_addr       (par_req_addr[13]),
    .par_req_data       (par_req_data[13]),
    .par_credit         (par_credit[13]),
    .par_rd_valid       (par_rd_valid[13]),
    .par_rd_data        (par_rd_data[3]),
    .out_valid          (out_valid[13]),
    .out_data           (out_data[13]),
    .out_keep           (out_keep[13]),
    .out_last           (out_last[13]),
    .out_credit         (out_credit[13]),
    .perf_b_elem        (perf_b_elem[13]),
    .perf_retry         (perf_retry[13]),
    .perf_hit           (perf_hit[13]),
    .perf_overflow      (perf_overflow[13]),
    .perf_overflow_row  (perf_overflow_row[13])
  );

  merge_tile u_tile_14 (
    .clk                (clk),
    .rst_n              (tile_rst_n[14]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[14]),
    .scan_out           (scan_link[15]),
    .dsp_valid          (dsp_valid[14]),
    .dsp_data           (dsp_data[14]),
    .dsp_last           (dsp_last[14]),
    .dsp_credit         (dsp_credit[14]),
    .dsp_row_credit     (dsp_row_credit[14]),
    .dsp_multi_done     (dsp_multi_done[14]),
    .dsp_idle           (dsp_idle[14]),
    .req_valid          (req_valid[14]),
    .req_line           (req_line[14]),
    .req_word           (req_word[14]),
    .req_way            (req_way[14]),
    .req_entry          (req_entry[14]),
    .rsp_valid          (rsp_valid[14]),
    .rsp_ok             (rsp_ok[14]),
    .rsp_way            (rsp_way[14]),
    .rsp_entry          (rsp_entry[14]),
    .rsp_data           (rsp_data[14]),
    .par_region_size    (par_region_size[3]),
    .par_region_req     (par_region_req[14]),
    .par_region_grant   (par_region_grant[14]),
    .par_region_base    (par_region_base[3]),
    .par_region_release (par_region_release[14]),
    .par_req_valid      (par_req_valid[14]),
    .par_req_write      (par_req_write[14]),
    .par_req_addr       (par_req_addr[14]),
    .par_req_data       (par_req_data[14]),
    .par_credit         (par_credit[14]),
    .par_rd_valid       (par_rd_valid[14]),
    .par_rd_data        (par_rd_data[3]),
    .out_valid          (out_valid[14]),
    .out_data           (out_data[14]),
    .out_keep           (out_keep[14]),
    .out_last           (out_last[14]),
    .out_credit         (out_credit[14]),
    .perf_b_elem        (perf_b_elem[14]),
    .perf_retry         (perf_retry[14]),
    .perf_hit           (perf_hit[14]),
    .perf_overflow      (perf_overflow[14]),
    .perf_overflow_row  (perf_overflow_row[14])
  );

  merge_tile u_tile_15 (
    .clk                (clk),
    .rst_n              (tile_rst_n[15]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[15]),
    .scan_out           (scan_link[16]),
    .dsp_valid          (dsp_valid[15]),
    .dsp_data           (dsp_data[15]),
    .dsp_last           (dsp_last[15]),
    .dsp_credit         (dsp_credit[15]),
    .dsp_row_credit     (dsp_row_credit[15]),
    .dsp_multi_done     (dsp_multi_done[15]),
    .dsp_idle           (dsp_idle[15]),
    .req_valid          (req_valid[15]),
    .req_line           (req_line[15]),
    .req_word           (req_word[15]),
    .req_way            (req_way[15]),
    .req_entry          (req_entry[15]),
    .rsp_valid          (rsp_valid[15]),
    .rsp_ok             (rsp_ok[15]),
    .rsp_way            (rsp_way[15]),
    .rsp_entry          (rsp_entry[15]),
    .rsp_data           (rsp_data[15]),
    .par_region_size    (par_region_size[3]),
    .par_region_req     (par_region_req[15]),
    .par_region_grant   (par_region_grant[15]),
    .par_region_base    (par_region_base[3]),
    .par_region_release (par_region_release[15]),
    .par_req_valid      (par_req_valid[15]),
    .par_req_write      (par_req_write[15]),
    .par_req_addr       (par_req_addr[15]),
    .par_req_data       (par_req_data[15]),
    .par_credit         (par_credit[15]),
    .par_rd_valid       (par_rd_valid[15]),
    .par_rd_data        (par_rd_data[3]),
    .out_valid          (out_valid[15]),
    .out_data           (out_data[15]),
    .out_keep           (out_keep[15]),
    .out_last           (out_last[15]),
    .out_credit         (out_credit[15]),
    .perf_b_elem        (perf_b_elem[15]),
    .perf_retry         (perf_retry[15]),
    .perf_hit           (perf_hit[15]),
    .perf_overflow      (perf_overflow[15]),
    .perf_overflow_row  (perf_overflow_row[15])
  );

  // Scan chains 0 to 3 run through the tiles in order. Chains 4 to 8 hold
  // the top's own flops and are stitched by the flow.
  assign scan_link[0] = scan_in[3:0];
  assign scan_out[3:0] = scan_link[TILES];
  assign scan_out[8:4] = '0;

  // --------------------------------------------------------------------------
  // Dispatcher
  // --------------------------------------------------------------------------

  logic                  clearing;
  logic                  hold;
  logic                  a_accept;
  logic                  probe_valid;
  logic [LINE_BITS-1:0]  probe_line;
  logic                  dispatch_idle;

  dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (dispatch_rst_n),
    .scan_en        (scan_en),
    .a_valid        (a_valid),
    .a_ready        (a_ready),
    .a_data         (a_data),
    .a_last         (a_last),
    .a_accept       (a_accept),
    .clearing       (clearing),
    .hold           (hold),
    .probe_valid    (probe_valid),
    .probe_line     (probe_line),
    .dsp_valid      (dsp_valid),
    .dsp_data       (dsp_data),
    .dsp_last       (dsp_last),
    .dsp_credit     (dsp_credit),
    .dsp_row_credit (dsp_row_credit),
    .dsp_multi_done (dsp_multi_done),
    .idle           (dispatch_idle)
  );

  // --------------------------------------------------------------------------
  // Cache banks, crossbar and fill unit
  // --------------------------------------------------------------------------

  logic flush;
  logic fill_busy;
  logic fill_sent;

  cache_system u_cache (
    .clk            (clk),
    .rst_n          (cache_rst_n),
    .slice_rst_n    (slice_rst_n),
    .bank_rst_n     (bank_rst_n),
    .scan_en        (scan_en),
    .tile_req_valid (req_valid),
    .tile_req_line  (req_line),
    .tile_req_word  (req_word),
    .tile_req_way   (req_way),
    .tile_req_entry (req_entry),
    .tile_rsp_valid (rsp_valid),
    .tile_rsp_ok    (rsp_ok),
    .tile_rsp_way   (rsp_way),
    .tile_rsp_entry (rsp_entry),
    .tile_rsp_data  (rsp_data),
    .probe_valid    (probe_valid),
    .probe_line     (probe_line),
    .flush          (flush),
    .clearing       (clearing),
    .fill_busy      (fill_busy),
    .fill_count     (fill_sent),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_data  (fill_rsp_data)
  );

  // --------------------------------------------------------------------------
  // Partial buffers
  // --------------------------------------------------------------------------

  logic [1:0]        region_size;
  logic [GROUPS-1:0] group_idle;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    // Region size register beside each group
    always_ff @(posedge clk) begin
      if (!group_rst_n[g]) begin
        par_region_size[g] <= 2'd2;
      end else begin
        par_region_size[g] <= region_size;
      end
    end

    partial_buffer u_partial (
      .clk                (clk),
      .rst_n              (group_rst_n[g]),
      .scan_en            (scan_en),
      .region_size        (par_region_size[g]),
      .par_region_req     (par_region_req[g*GROUP_SIZE +: GROUP_SIZE]),
      .par_region_grant   (par_region_grant[g*GROUP_SIZE +: GROUP_SIZE]),
      .par_region_base    (par_region_base[g]),
      .par_region_release (par_region_release[g*GROUP_SIZE +: GROUP_SIZE]),
      .par_req_valid      (par_req_valid[g*GROUP_SIZE +: GROUP_SIZE]),
      .par_req_write      (par_req_write[g*GROUP_SIZE +: GROUP_SIZE]),
      .par_req_addr       (par_req_addr[g*GROUP_SIZE +: GROUP_SIZE]),
      .par_req_data       (par_req_data[g*GROUP_SIZE +: GROUP_SIZE]),
      .par_credit         (par_credit[g*GROUP_SIZE +: GROUP_SIZE]),
      .par_rd_valid       (par_rd_valid[g*GROUP_SIZE +: GROUP_SIZE]),
      .par_rd_data        (par_rd_data[g]),
      .idle               (group_idle[g])
    );
  end

  // --------------------------------------------------------------------------
  // Output collector
  // --------------------------------------------------------------------------

  logic [2:0] c_sent;
  logic       collect_idle;

  output_collector u_collector (
    .clk        (clk),
    .rst_n      (collect_rst_n),
    .merger_rst_n (merger_rst_n),
    .scan_en    (scan_en),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_credit (out_credit),
    .c_valid    (c_valid),
    .c_ready    (c_ready),
    .c_data     (c_data),
    .c_keep     (c_keep),
    .c_last     (c_last),
    .c_sent     (c_sent),
    .idle       (collect_idle)
  );

  // --------------------------------------------------------------------------
  // APB and core registers
  // --------------------------------------------------------------------------

  logic        req_toggle;
  logic        req_write;
  logic [3:0]  req_index;
  logic [1:0]  req_wdata;
  logic        ack_toggle;
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic        idle_raw;

  apb_slave u_apb (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .core_rst_n  (core_rst_n_apb),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .rsp_rdata   (rsp_rdata),
    .rsp_error   (rsp_error)
  );

  assign idle_raw = dispatch_idle && &dsp_idle && &group_idle && collect_idle && !fill_busy;

  core_regs u_regs (
    .clk          (clk),
    .rst_n        (regs_rst_n),
    .apb_rst_n    (apb_rst_n_core),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_index    (req_index),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .rsp_rdata    (rsp_rdata),
    .rsp_error    (rsp_error),
    .a_accept     (a_accept),
    .b_elem       (perf_b_elem),
    .hit          (perf_hit),
    .retry        (perf_retry),
    .fill_sent    (fill_sent),
    .c_sent       (c_sent),
    .overflow     (perf_overflow),
    .overflow_row (perf_overflow_row),
    .clearing     (clearing),
    .idle_raw     (idle_raw),
    .region_size  (region_size),
    .flush        (flush),
    .hold         (hold)
  );

endmodule
