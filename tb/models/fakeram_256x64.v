// ----------------------------------------------------------------------------
// fakeram_256x64.v  Behavioural model of the 256x64 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];
  integer index;

  // An unknown address or write enable corrupts the whole array, as in the PDK model
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (index = 0; index < 256; index = index + 1) begin
          memory[index] <= {64{1'bx}};
        end
        rd_out <= {64{1'bx}};
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
