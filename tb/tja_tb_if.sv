// Pins of pipal_tja as the bench drives and samples them
`timescale 1ns/1ps

interface tja_tb_if;
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;

  // Values for the next rising edge, written by the environment at falling edges
  logic         next_core_rst_n = 1'b0;
  logic         next_in_tvalid = 1'b0;
  logic [127:0] next_in_tdata = '0;
  logic [15:0]  next_in_tkeep = '0;
  logic         next_in_tlast = 1'b0;
  logic         next_in_tuser = 1'b0;
  logic         next_out_tready = 1'b0;
  logic         next_ring_rst_n = 1'b0;
  logic         next_ring_in_valid = 1'b0;
  logic [7:0]   next_ring_in_data = '0;
  logic         next_ring_in_first = 1'b0;
  logic         next_ring_in_last = 1'b0;
  logic         next_ring_out_ready = 1'b0;

  // pins
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [127:0] in_tdata = '0;
  logic [15:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic         in_tuser = 1'b0;
  logic         out_tvalid;
  logic         out_tready = 1'b0;
  logic [127:0] out_tdata;
  logic [15:0]  out_tkeep;
  logic         out_tlast;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_first = 1'b0;
  logic         ring_in_last = 1'b0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_first;
  logic         ring_out_last;

  longint       core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // A write made through a virtual interface does not wake the design's
  // clock-gate latches in Verilator 5.046, so the inputs are copied onto the
  // pins here, 10 ps after the falling edge.
  always @(negedge core_clk) begin
    #0.01;
    core_rst_n = next_core_rst_n;
    in_tvalid = next_in_tvalid;
    in_tdata = next_in_tdata;
    in_tkeep = next_in_tkeep;
    in_tlast = next_in_tlast;
    in_tuser = next_in_tuser;
    out_tready = next_out_tready;
  end

  always @(negedge ring_clk) begin
    #0.01;
    ring_rst_n = next_ring_rst_n;
    ring_in_valid = next_ring_in_valid;
    ring_in_data = next_ring_in_data;
    ring_in_first = next_ring_in_first;
    ring_in_last = next_ring_in_last;
    ring_out_ready = next_ring_out_ready;
  end
endinterface
