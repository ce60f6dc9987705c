// Reset synchroniser, active-low pin to active-high synchronous reset
module tja_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic pin_sample;
  logic released;

  // Both edges of the pin are synchronised because the clock runs during
  // reset. The pin drives the first D directly, with nothing in front.
  always_ff @(posedge clk) begin
    pin_sample <= rst_n_async;
    released   <= pin_sample;
  end

  // scan_mode holds the reset off so that shift and capture ignore the pin
  assign rst = ~released & ~scan_mode;

endmodule
