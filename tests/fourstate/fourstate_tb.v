// ----------------------------------------------------------------------------
// fourstate_tb.v  Unknown control outputs of the slice after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fourstate_tb;

  reg          clk;
  reg          pclk;
  reg          rst_n;
  reg          presetn;
  reg          a_valid;
  reg  [63:0]  a_data;
  reg          a_last;
  reg          c_ready;
  reg          fill_req_ready;
  reg          fill_rsp_valid;
  reg  [127:0] fill_rsp_data;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  reg          scan_en;
  reg          test_mode;
  reg  [8:0]   scan_in;

  wire         a_ready;
  wire         c_valid;
  wire [255:0] c_data;
  wire [3:0]   c_keep;
  wire [3:0]   c_last;
  wire         fill_req_valid;
  wire [29:0]  fill_req_addr;
  wire         fill_rsp_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [8:0]   scan_out;

  spgemm_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .a_valid        (a_valid),
    .a_ready        (a_ready),
    .a_data         (a_data),
    .a_last         (a_last),
    .c_valid        (c_valid),
    .c_ready        (c_ready),
    .c_data         (c_data),
    .c_keep         (c_keep),
    .c_last         (c_last),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_data  (fill_rsp_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks: clk 1.0 ns, pclk 10 ns
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #5.0 pclk = ~pclk;
  end

  // Control outputs, one bit each
  wire [26:0] control = {a_ready, c_valid, c_keep, c_last, fill_req_valid, fill_rsp_ready,
                         apb_pready, apb_pslverr, scan_out};

  task report_unknown;
    begin
      if (a_ready !== 1'b0 && a_ready !== 1'b1)               $display("  a_ready is %b", a_ready);
      if (c_valid !== 1'b0 && c_valid !== 1'b1)               $display("  c_valid is %b", c_valid);
      if (^c_keep === 1'bx)                                   $display("  c_keep is %b", c_keep);
      if (^c_last === 1'bx)                                   $display("  c_last is %b", c_last);
      if (fill_req_valid !== 1'b0 && fill_req_valid !== 1'b1) $display("  fill_req_valid is %b", fill_req_valid);
      if (fill_rsp_ready !== 1'b0 && fill_rsp_ready !== 1'b1) $display("  fill_rsp_ready is %b", fill_rsp_ready);
      if (apb_pready !== 1'b0 && apb_pready !== 1'b1)         $display("  apb_pready is %b", apb_pready);
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)       $display("  apb_pslverr is %b", apb_pslverr);
      if (^scan_out === 1'bx)                                 $display("  scan_out is %b", scan_out);
    end
  endtask

  integer errors;
  integer cycle;

  initial begin
    errors = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    a_valid = 1'b0;
    a_data = 64'h0;
    a_last = 1'b0;
    c_ready = 1'b1;
    fill_req_ready = 1'b1;
    fill_rsp_valid = 1'b0;
    fill_rsp_data = 128'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'h0;

    // Both resets at the minimum length, 40 clk and 4 pclk cycles
    #40.3;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Through the tag clear and one APB read of STATUS
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("unknown control output %0d clk cycles after reset:", cycle);
          report_unknown;
        end
      end
    end

    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL unknown control outputs in %0d cycles", errors);
    $finish;
  end

  initial begin
    #100.0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 12'h018;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1)
      @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

endmodule
