// ----------------------------------------------------------------------------
// sram_64x21.sv  Wrapper of the 64x21 fakeram macro
// ----------------------------------------------------------------------------

module sram_64x21 (
  input   logic        clk,
  input   logic        chip_enable,
  input   logic        write_enable,
  input   logic [5:0]  address,
  input   logic [20:0] write_data,
  output  logic [20:0] read_data
);

  fakeram7_64x21 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
