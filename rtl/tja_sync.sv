// Two-flop synchroniser
module tja_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;

  // The first stage has no reset, so its D pin sees only the foreign signal
  // and no reset gate sits in front of the metastable flop.
  always_ff @(posedge clk) begin
    capture <= d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q <= '0;
    end else begin
      q <= capture;
    end
  end

endmodule
