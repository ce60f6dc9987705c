// Simulation model of the 128 x 64 pair buffer macro
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The collision check samples the write pins at the read edge, which
  // matches the block because wclk and rclk are the same clock there.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
      rdata_out <= 'x;
    end else if (wen_in !== 1'b0 && waddr_in == raddr_in) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
