// ----------------------------------------------------------------------------
// region_allocator.sv  Partial-buffer region grants for one tile group
// ----------------------------------------------------------------------------

module region_allocator #(
  parameter int TILES_PER_GROUP = 4,
  parameter int BLACKOUT        = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 region_size,

  input  logic [TILES_PER_GROUP-1:0] region_req,
  output logic [TILES_PER_GROUP-1:0] region_grant,
  output logic [7:0]                 region_base,
  input  logic [TILES_PER_GROUP-1:0] region_release,

  output logic                       held
);

  localparam int REGIONS    = 4;
  localparam int INDEX_BITS = $clog2(REGIONS);
  localparam int WAIT_BITS  = $clog2(BLACKOUT + 1);

  // Regions in use for this size code (3 is refused at the APB)
  logic [REGIONS-1:0] usable;

  always_comb begin
    case (region_size)
      2'd0:    usable = 4'b1111;
      2'd1:    usable = 4'b0011;
      default: usable = 4'b0001;
    endcase
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // A tile lowers region_req a few cycles after its grant, so its request is
  // ignored for BLACKOUT cycles to avoid a second grant for one row.

  logic [TILES_PER_GROUP-1:0][WAIT_BITS-1:0] blackout;
  logic [TILES_PER_GROUP-1:0]                eligible;
  logic [TILES_PER_GROUP-1:0]                pick;
  logic [TILES_PER_GROUP-1:0]                grant;

  for (genvar t = 0; t < TILES_PER_GROUP; t++) begin : g_blackout
    assign eligible[t] = region_req[t] && blackout[t] == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blackout[t] <= '0;
      end else if (grant[t]) begin
        blackout[t] <= WAIT_BITS'(BLACKOUT);
      end else if (blackout[t] != '0) begin
        blackout[t] <= blackout[t] - 1'b1;
      end
    end
  end

  round_robin #(
    .WIDTH(TILES_PER_GROUP)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .granted (grant),
    .pick    (pick)
  );

  // --------------------------------------------------------------------------
  // Free regions
  // --------------------------------------------------------------------------

  logic [REGIONS-1:0]    busy;
  logic [REGIONS-1:0]    free;
  logic [INDEX_BITS-1:0] free_index;
  logic                  any_free;
  logic [REGIONS-1:0]    taken;
  logic [REGIONS-1:0]    returned;

  assign free = usable & ~busy;
  assign any_free = |free;

  // Lowest free region
  always_comb begin
    free_index = '0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (free[r]) begin
        free_index = INDEX_BITS'(r);
      end
    end
  end

  assign grant = any_free ? pick : '0;
  assign taken = |grant ? (REGIONS'(1) << free_index) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~returned) | taken;
    end
  end

  // --------------------------------------------------------------------------
  // Regions held by each tile, in grant order
  // --------------------------------------------------------------------------
  // A tile can hold two regions: one for the row in its final pass and one
  // for the next row. It releases them in the order they were granted.

  logic [TILES_PER_GROUP-1:0][INDEX_BITS-1:0] owned_first;
  logic [TILES_PER_GROUP-1:0][INDEX_BITS-1:0] owned_second;
  logic [TILES_PER_GROUP-1:0][1:0]            owned_count;

  always_comb begin
    returned = '0;
    for (int t = 0; t < TILES_PER_GROUP; t++) begin
      if (region_release[t]) begin
        returned = returned | (REGIONS'(1) << owned_first[t]);
      end
    end
  end

  for (genvar t = 0; t < TILES_PER_GROUP; t++) begin : g_owned
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owned_count[t] <= '0;
      end else begin
        owned_count[t] <= owned_count[t] + 2'(grant[t]) - 2'(region_release[t]);
      end
    end

    always_ff @(posedge clk) begin
      if (region_release[t]) begin
        owned_first[t] <= owned_second[t];
      end
      if (grant[t]) begin
        if (owned_count[t] == 2'd0 || (owned_count[t] == 2'd1 && region_release[t])) begin
          owned_first[t] <= free_index;
        end else begin
          owned_second[t] <= free_index;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_grant <= '0;
      region_base <= '0;
      held <= 1'b0;
    end else begin
      region_grant <= grant;
      region_base <= 8'(free_index) << (6 + region_size);
      held <= |((busy & ~returned) | taken);
    end
  end

  // Checks wait until a reset has reached this block, taken as rst_n low
  // for 16 cycles in a row (the specification's minimum is 40). From a
  // random start rst_n comes out of the reset pipeline and can be high, or
  // low for a cycle or two, before any reset (the tile's sign-off run S14,
  // gate-level workload from a random start).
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

  // A tile never holds more than two regions or releases one it lacks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int t = 0; t < TILES_PER_GROUP; t++) begin
        assert (!(region_release[t] && owned_count[t] == 2'd0));
        assert (!(grant[t] && !region_release[t] && owned_count[t] == 2'd2));
      end
    end
  end
`endif

endmodule
