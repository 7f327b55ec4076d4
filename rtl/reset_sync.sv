// ----------------------------------------------------------------------------
// reset_sync.sv  Two-flop reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic meta_n;
  logic stable_n;

  // The pin is asynchronous, so the first flop may go metastable
  always_ff @(posedge clk) begin
    meta_n <= rst_n_pin;
    stable_n <= meta_n;
  end

  assign rst_n = test_mode ? rst_n_pin : stable_n;

endmodule
