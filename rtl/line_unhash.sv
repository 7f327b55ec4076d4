// ----------------------------------------------------------------------------
// line_unhash.sv  Bank, set and tag back to the line address
// ----------------------------------------------------------------------------

module line_unhash
  import spgemm_pkg::*;
(
  input  logic [3:0]           bank,
  input  logic [5:0]           set,
  input  logic [19:0]          tag,
  output logic [LINE_BITS-1:0] line
);

  logic [15:0] row;
  logic [13:0] segment;

  // The tag holds the row and the top segment bits
  assign row = tag[19:4];
  assign segment[13:10] = tag[3:0];

  // Undo the bank fold first, because the set fold uses segment[3:0]
  assign segment[3:0] = bank ^ row[7:4] ^ row[15:12];
  assign segment[9:4] = set ^ {segment[3:0], 2'b00} ^ row[5:0] ^ {row[11:8], 2'b00} ^ {2'b00, segment[13:10]};

  assign line = {row, segment};

endmodule
