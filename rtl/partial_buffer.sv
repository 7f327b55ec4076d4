// ----------------------------------------------------------------------------
// partial_buffer.sv  Partial-output SRAM of one tile group
// ----------------------------------------------------------------------------

module partial_buffer
  import spgemm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [1:0]                            region_size,

  // Regions
  input  logic [TILES/GROUPS-1:0]               par_region_req,
  output logic [TILES/GROUPS-1:0]               par_region_grant,
  output logic [7:0]                            par_region_base,
  input  logic [TILES/GROUPS-1:0]               par_region_release,

  // Accesses
  input  logic [TILES/GROUPS-1:0]               par_req_valid,
  input  logic [TILES/GROUPS-1:0]               par_req_write,
  input  logic [TILES/GROUPS-1:0][7:0]          par_req_addr,
  input  logic [TILES/GROUPS-1:0][ELEM_BITS-1:0] par_req_data,
  output logic [TILES/GROUPS-1:0]               par_credit,
  output logic [TILES/GROUPS-1:0]               par_rd_valid,
  output logic [ELEM_BITS-1:0]                  par_rd_data,

  output logic                                  idle
);

  localparam int PORTS       = TILES / GROUPS;
  localparam int ACCESS_BITS = 1 + 8 + ELEM_BITS;

  // --------------------------------------------------------------------------
  // Regions
  // --------------------------------------------------------------------------

  logic region_held;

  region_allocator #(
    .TILES_PER_GROUP(PORTS)
  ) u_regions (
    .clk            (clk),
    .rst_n          (rst_n),
    .region_size    (region_size),
    .region_req     (par_region_req),
    .region_grant   (par_region_grant),
    .region_base    (par_region_base),
    .region_release (par_region_release),
    .held           (region_held)
  );

  // --------------------------------------------------------------------------
  // Access queues, one per tile
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                  queue_empty;
  logic [PORTS-1:0]                  queue_pop;
  logic [PORTS-1:0][ACCESS_BITS-1:0] queue_head;

  for (genvar t = 0; t < PORTS; t++) begin : g_queue
    gated_fifo #(
      .WIDTH(ACCESS_BITS),
      .DEPTH(PAR_CREDITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (par_req_valid[t]),
      .push_data ({par_req_write[t], par_req_addr[t], par_req_data[t]}),
      .pop       (queue_pop[t]),
      .head      (queue_head[t]),
      .empty     (queue_empty[t]),
      .count     ()
    );
  end

  // One access a cycle, round robin
  logic [PORTS-1:0]       pick;
  logic [ACCESS_BITS-1:0] access;

  round_robin #(
    .WIDTH(PORTS)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~queue_empty),
    .granted (queue_pop),
    .pick    (pick)
  );

  assign queue_pop = pick;

  always_comb begin
    access = '0;
    for (int t = 0; t < PORTS; t++) begin
      if (pick[t]) begin
        access = queue_head[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      par_credit <= '0;
    end else begin
      par_credit <= queue_pop;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------
  // Inputs and output are registered beside the macro. A read returns three
  // cycles after its pick: input register, macro, output register.

  logic                  ram_enable;
  logic                  ram_write;
  logic [7:0]            ram_address;
  logic [ELEM_BITS-1:0]  ram_write_data;
  logic [ELEM_BITS-1:0]  ram_read_data;
  logic [PORTS-1:0]      read_tag;
  logic [PORTS-1:0]      macro_read;
  logic                  input_clk;
  logic                  output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_tag <= '0;
      macro_read <= '0;
    end else begin
      ram_enable <= |pick;
      ram_write <= |pick && access[ACCESS_BITS-1];
      read_tag <= access[ACCESS_BITS-1] ? '0 : pick;
      macro_read <= read_tag;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (|pick),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    ram_address <= access[ELEM_BITS +: 8];
    ram_write_data <= access[ELEM_BITS-1:0];
  end

  sram_256x64 u_sram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Read return
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (|macro_read),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    par_rd_data <= ram_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      par_rd_valid <= '0;
    end else begin
      par_rd_valid <= macro_read;
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !region_held && &queue_empty && !ram_enable && macro_read == '0 && par_rd_valid == '0;
    end
  end

endmodule
