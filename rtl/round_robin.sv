// ----------------------------------------------------------------------------
// round_robin.sv  Round-robin pick with a parallel-prefix priority mask
// ----------------------------------------------------------------------------

module round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] granted,
  output logic [WIDTH-1:0] pick
);

  logic [WIDTH-1:0] mask_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pick_masked;
  logic [WIDTH-1:0] pick_any;
  logic             any_masked;

  // Bit i is set when any bit below i is set (Kogge-Stone, log2 WIDTH levels)
  function automatic logic [WIDTH-1:0] below(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] prefix;
    prefix = value << 1;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    return prefix;
  endfunction

  // First request above the pointer, else the first request
  assign masked = request & mask_q;
  assign any_masked = |masked;
  assign pick_masked = masked & ~below(masked);
  assign pick_any = request & ~below(request);
  assign pick = any_masked ? pick_masked : pick_any;

  // Pointer moves past the granted input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (|granted) begin
      mask_q <= below(granted);
    end
  end

endmodule
