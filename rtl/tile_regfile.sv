// ----------------------------------------------------------------------------
// tile_regfile.sv  Flip-flop storage with one clock gate per entry
// ----------------------------------------------------------------------------

module tile_regfile #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write_en,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [WIDTH-1:0]     write_data,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [WIDTH-1:0]     read_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clk;

  // Entries clock only when written, so no hold mux is needed
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_write;
    logic [WIDTH-1:0] value;

    assign entry_write = write_en && (write_addr == ADDR_BITS'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  assign read_data = entry[read_addr];

endmodule
