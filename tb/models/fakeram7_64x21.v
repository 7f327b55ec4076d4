// ----------------------------------------------------------------------------
// fakeram7_64x21.v  Behavioural model of the 64x21 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_64x21 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [20:0] rd_out;
  input      [5:0]  addr_in;
  input             we_in;
  input      [20:0] wd_in;
  input             clk;
  input             ce_in;

  reg [20:0] memory [0:63];
  integer index;

  // An unknown address or write enable corrupts the whole array, as in the PDK model
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (index = 0; index < 64; index = index + 1) begin
          memory[index] <= {21{1'bx}};
        end
        rd_out <= {21{1'bx}};
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= {21{1'bx}};
    end
  end

endmodule
