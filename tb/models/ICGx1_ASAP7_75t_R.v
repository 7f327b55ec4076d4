// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Behavioural model of the ASAP7 clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  CLK,
  ENA,
  SE,
  GCLK
);

  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  // Enable latch, open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
