// Control outputs after both resets, with the inputs idle, in four states
`timescale 1ns/1ps

module reset_state_tb;
  localparam int RESET_RING_CYCLES = 8;
  localparam int CHECK_RING_CYCLES = 300;

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire         in_tready;
  wire         out_tvalid;
  wire [127:0] out_tdata;
  wire [15:0]  out_tkeep;
  wire         out_tlast;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire         ring_out_first;
  wire         ring_out_last;
  wire [15:0]  scan_out;

  // Functional clocks, 1.2 GHz rounded to the picosecond, and 250 MHz
  always #0.417 core_clk = ~core_clk;
  always #2.0 ring_clk = ~ring_clk;

  pipal_tja dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_tvalid      (1'b0),
    .in_tready      (in_tready),
    .in_tdata       (128'd0),
    .in_tkeep       (16'd0),
    .in_tlast       (1'b0),
    .in_tuser       (1'b0),
    .out_tvalid     (out_tvalid),
    .out_tready     (1'b1),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (8'd0),
    .ring_in_first  (1'b0),
    .ring_in_last   (1'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .ring_out_last  (ring_out_last),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Signals watched
  localparam int WATCHED = 24;
  string names [WATCHED];
  int    samples [WATCHED];
  int    unknown [WATCHED];
  real   first_unknown_ns [WATCHED];
  bit    checking = 1'b0;

  initial begin
    names[0] = "in_tready";
    names[1] = "out_tvalid";
    names[2] = "out_tlast";
    names[3] = "out_tkeep";
    names[4] = "ring_in_ready";
    names[5] = "ring_out_valid";
    names[6] = "ring_out_first";
    names[7] = "ring_out_last";
    for (int chain = 0; chain < 16; chain++) begin
      names[8 + chain] = $sformatf("scan_out[%0d]", chain);
    end
  end

  task automatic watch(int index, logic [15:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown_ns[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  // Core outputs and chains 0 to 14 are read at every falling core_clk edge, and the ring
  // outputs and chain 15 at every falling ring_clk edge.
  always @(negedge core_clk) begin
    if (checking) begin
      watch(0, in_tready);
      watch(1, out_tvalid);
      watch(2, out_tlast);
      watch(3, out_tkeep);
      for (int chain = 0; chain < 15; chain++) begin
        watch(8 + chain, scan_out[chain]);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      watch(4, ring_in_ready);
      watch(5, ring_out_valid);
      watch(6, ring_out_first);
      watch(7, ring_out_last);
      watch(23, scan_out[15]);
    end
  end

  // Both pins are held low for eight ring cycles (38 core cycles) and released away from
  // either clock edge, so the release never races an edge.
  initial begin
    #(RESET_RING_CYCLES * 4.0 + 0.2);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("reset released at %0.3f ns", $realtime);
    repeat (CHECK_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b0;
    for (int index = 0; index < WATCHED; index++) begin
      $display("signal %s samples %0d unknown %0d first_unknown_ns %0.3f",
               names[index], samples[index], unknown[index], unknown[index] ? first_unknown_ns[index] : -1.0);
    end
    $display("reset_state_tb: done");
    $finish;
  end

endmodule
