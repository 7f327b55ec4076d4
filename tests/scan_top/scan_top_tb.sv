// ----------------------------------------------------------------------------
// scan_top_tb.sv  Shift a random pattern through every slice scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_top_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA  = 256;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  spgemm_slice dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .pclk      (pclk),
    .presetn   (1'b0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int                length [CHAINS];
  int                invert [CHAINS];
  bit                on_pclk [CHAINS];
  int                cycles;
  bit                running = 1'b0;
  int                count [2] = '{0, 0};
  bit                done [2] = '{1'b0, 1'b0};
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] seen_clk [];
  logic [CHAINS-1:0] seen_pclk [];
  logic [CHAINS-1:0] drive_clk = '0;
  logic [CHAINS-1:0] drive_pclk = '0;

  // Shift at 100 MHz on both clocks
  // pclk runs a quarter period behind clk. A chain that passed from one clock
  // to the other would then lose a bit and come out one flop short.
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  always_comb
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = on_pclk[chain] ? drive_pclk[chain] : drive_clk[chain];

  // Drive after the falling edge, sample before the next rising edge
  function automatic void step(input int domain);
    if (!running || done[domain])
      return;
    count[domain]++;
    if (count[domain] > 1) begin
      if (domain == 1)
        seen_pclk[count[domain] - 2] = scan_out;
      else
        seen_clk[count[domain] - 2] = scan_out;
    end
    if (count[domain] <= cycles) begin
      if (domain == 1)
        drive_pclk = pattern[count[domain] - 1];
      else
        drive_clk = pattern[count[domain] - 1];
    end
    if (count[domain] > cycles)
      done[domain] = 1'b1;
  endfunction

  always @(negedge clk)
    step(0);

  always @(negedge pclk)
    step(1);

  initial begin
    int        errors;
    int        mismatches;
    int        seed;
    int        clock;
    bit        expected;
    bit        actual;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          !$value$plusargs($sformatf("pclk%0d=%%d", chain), clock)) begin
        $display("SCAN FAIL: no length, inversion or clock for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has no flops", chain);
        $finish;
      end
      on_pclk[chain] = clock[0];
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    // The longest chain is filled with pattern and then flushed out whole
    cycles = 2 * cycles + EXTRA;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    pattern = new[cycles];
    seen_clk = new[cycles];
    seen_pclk = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++)
      pattern[cycle] = CHAINS'($urandom);

    running = 1'b1;
    wait (done[0] && done[1]);

    // The bit driven before edge t leaves after edge t + length - 1, and is
    // inverted once for every QN-only flop and inverter on the way.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int edge_count = length[chain]; edge_count <= cycles; edge_count++) begin
        expected = pattern[edge_count - length[chain]][chain] ^ 1'(invert[chain]);
        actual = on_pclk[chain] ? seen_pclk[edge_count - 1][chain] : seen_clk[edge_count - 1][chain];
        if (actual !== expected)
          mismatches++;
      end
      $display("chain %0d  %s  %5d flops  inverted %0d  %5d bits compared  %5d mismatches",
               chain, on_pclk[chain] ? "pclk" : "clk ", length[chain], invert[chain],
               cycles - length[chain] + 1, mismatches);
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
    #5ms;
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
