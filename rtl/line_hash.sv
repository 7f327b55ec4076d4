// ----------------------------------------------------------------------------
// line_hash.sv  Line address to bank, set and tag
// ----------------------------------------------------------------------------

module line_hash
  import spgemm_pkg::*;
(
  input  logic [LINE_BITS-1:0] line,
  output logic [3:0]           bank,
  output logic [5:0]           set,
  output logic [19:0]          tag
);

  logic [15:0] row;
  logic [13:0] segment;

  assign row = line[29:14];
  assign segment = line[13:0];

  assign tag = line[29:10];
  assign bank = segment[3:0] ^ row[7:4] ^ row[15:12];
  assign set = segment[9:4] ^ {segment[3:0], 2'b00} ^ row[5:0] ^ {row[11:8], 2'b00} ^ {2'b00, segment[13:10]};

endmodule
