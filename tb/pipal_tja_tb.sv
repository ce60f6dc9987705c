// Self-checking testbench of pipal_tja
`timescale 1ns/1ps

module pipal_tja_tb;
  import tja_tb_env_pkg::*;

  tja_tb_if bus ();

  wire [15:0] scan_out;

  pipal_tja dut (
    .core_clk       (bus.core_clk),
    .core_rst_n     (bus.core_rst_n),
    .ring_clk       (bus.ring_clk),
    .ring_rst_n     (bus.ring_rst_n),
    .in_tvalid      (bus.in_tvalid),
    .in_tready      (bus.in_tready),
    .in_tdata       (bus.in_tdata),
    .in_tkeep       (bus.in_tkeep),
    .in_tlast       (bus.in_tlast),
    .in_tuser       (bus.in_tuser),
    .out_tvalid     (bus.out_tvalid),
    .out_tready     (bus.out_tready),
    .out_tdata      (bus.out_tdata),
    .out_tkeep      (bus.out_tkeep),
    .out_tlast      (bus.out_tlast),
    .ring_in_valid  (bus.ring_in_valid),
    .ring_in_ready  (bus.ring_in_ready),
    .ring_in_data   (bus.ring_in_data),
    .ring_in_first  (bus.ring_in_first),
    .ring_in_last   (bus.ring_in_last),
    .ring_out_valid (bus.ring_out_valid),
    .ring_out_ready (bus.ring_out_ready),
    .ring_out_data  (bus.ring_out_data),
    .ring_out_first (bus.ring_out_first),
    .ring_out_last  (bus.ring_out_last),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // core_clk from +period_ns, rounded to whole picoseconds
  initial begin
    real period_ns;
    int  period_ps, high_ps, low_ps;
    period_ns = 0.833333;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = (period_ps + 1) / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps / 1000.0) bus.core_clk = 1'b1;
      #(high_ps / 1000.0) bus.core_clk = 1'b0;
    end
  end

  // ring_clk at 4 ns unless +ring_period_ns says otherwise, started 0.3 ns
  // late so that the first edges of the two clocks stay apart
  initial begin
    real ring_period_ns;
    ring_period_ns = 4.0;
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #0.3;
    forever #(ring_period_ns / 2.0) bus.ring_clk = ~bus.ring_clk;
  end

  initial begin
    tja_tb_env env;
    env = new(bus);
    env.run();
  end
endmodule
