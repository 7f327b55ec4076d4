// ----------------------------------------------------------------------------
// tile_partial.sv  Partial-buffer access arbiter and read routing
// ----------------------------------------------------------------------------

module tile_partial #(
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Requesters, highest priority first
  input  logic        element_read,
  input  logic [7:0]  element_addr,
  output logic        element_grant,
  input  logic        ring_read,
  input  logic [7:0]  ring_addr,
  output logic        ring_grant,
  input  logic        result_write,
  input  logic [7:0]  result_addr,
  input  logic [63:0] result_data,
  output logic        result_grant,
  input  logic        store_write,
  input  logic [7:0]  store_addr,
  input  logic [63:0] store_data,
  output logic        store_grant,

  // Registered port signals
  input  logic        credit_in,
  input  logic        read_valid_in,
  input  logic [63:0] read_data_in,
  output logic        req_valid,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [63:0] req_data,

  // Read data, in request order
  output logic        element_data_valid,
  output logic        ring_data_valid,
  output logic [63:0] read_data,

  output logic        quiet
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Reads in flight: a way-0 read holds an input FIFO entry and an element
  // read a launch slot, so fewer than 32 are ever outstanding
  localparam int TAGS = 32;

  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_ok;
  logic [TAGS-1:0]        tag_ring;
  logic [4:0]             tag_write_ptr;
  logic [4:0]             tag_read_ptr;
  logic [5:0]             tag_count;

  assign credit_ok = credits != '0;

  // Fixed priority
  assign element_grant = credit_ok && element_read;
  assign ring_grant    = credit_ok && ring_read && !element_read;
  assign result_grant  = credit_ok && result_write && !element_read && !ring_read;
  assign store_grant   = credit_ok && store_write && !element_read && !ring_read && !result_write;

  logic issue;
  logic issue_read;

  assign issue      = element_grant || ring_grant || result_grant || store_grant;
  assign issue_read = element_grant || ring_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid     <= 1'b0;
      credits       <= CREDIT_BITS'(CREDITS);
      tag_write_ptr <= 5'd0;
      tag_read_ptr  <= 5'd0;
      tag_count     <= 6'd0;
    end else begin
      req_valid <= issue;
      credits   <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_in);
      if (issue_read) begin
        tag_write_ptr <= tag_write_ptr + 5'd1;
      end
      if (read_valid_in) begin
        tag_read_ptr <= tag_read_ptr + 5'd1;
      end
      tag_count <= tag_count + {5'd0, issue_read} - {5'd0, read_valid_in};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      tag_ring[tag_write_ptr] <= ring_grant;
    end
    req_write <= result_grant || store_grant;
    if (element_grant) begin
      req_addr <= element_addr;
    end else if (ring_grant) begin
      req_addr <= ring_addr;
    end else if (result_grant) begin
      req_addr <= result_addr;
    end else begin
      req_addr <= store_addr;
    end
    req_data <= result_grant ? result_data : store_data;
  end

  assign element_data_valid = read_valid_in && !tag_ring[tag_read_ptr];
  assign ring_data_valid    = read_valid_in && tag_ring[tag_read_ptr];
  assign read_data          = read_data_in;
  assign quiet              = (credits == CREDIT_BITS'(CREDITS)) && (tag_count == 6'd0) && !req_valid;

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read_valid_in && (tag_count == 6'd0)));
      assert (tag_count < 6'(TAGS));
    end
  end
`endif

endmodule
