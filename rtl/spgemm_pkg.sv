// ----------------------------------------------------------------------------
// spgemm_pkg.sv  Shared sizes of the sparse matrix slice
// ----------------------------------------------------------------------------

package spgemm_pkg;

  // Sizing
  localparam int MERGE_WAYS = 8;
  localparam int WAY_BITS   = $clog2(MERGE_WAYS);
  localparam int TILES      = 16;
  localparam int GROUPS     = 4;
  localparam int BANKS      = 16;

  // Link widths
  localparam int LINE_BITS  = 30;
  localparam int ELEM_BITS  = 64;
  localparam int WORD_BITS  = 32;
  localparam int SEG_BITS   = 128;

  // Credits
  localparam int DSP_CREDITS = 8;
  localparam int PAR_CREDITS = 4;
  localparam int OUT_CREDITS = 4;

  // Loop delay from the tile request register to its answer at the tile port
  localparam int RSP_DELAY  = 4;

endpackage
