// ----------------------------------------------------------------------------
// scan_tb.sv  Shift a random pattern through every tile scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA  = 256;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  merge_tile dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][$];
  bit seen [CHAINS][$];

  // Shift at 100 MHz
  always #5 clk = ~clk;

  initial begin
    int cycles;
    int errors;
    int mismatches;
    int seed;
    bit expected;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL: no length or inversion for chain %0d", chain);
        $finish;
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += EXTRA;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Drive after the falling edge, sample before the next rising edge
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 1)
          seen[chain].push_back(scan_out[chain]);
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle - 1];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain].push_back(scan_out[chain]);

    // The bit driven before edge t leaves after edge t + length - 1, and is
    // inverted once for every QN-only flop and inverter on the way.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int edge_count = length[chain]; edge_count <= cycles; edge_count++) begin
        expected = pattern[chain][edge_count - length[chain]] ^ 1'(invert[chain]);
        if (seen[chain][edge_count - 1] !== expected)
          mismatches++;
      end
      $display("chain %0d: %0d flops, inverted %0d, %0d bits compared, %0d mismatches",
               chain, length[chain], invert[chain], cycles - length[chain] + 1, mismatches);
      errors += mismatches;
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d bits came out wrong", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100ms;
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
