// Shift of a random pattern through every scan chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  // Shift clocks, both 200 MHz and in step
  always #2.5 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  pipal_tja dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .in_tvalid      (1'b0),
    .in_tready      (),
    .in_tdata       (128'd0),
    .in_tkeep       (16'd0),
    .in_tlast       (1'b0),
    .in_tuser       (1'b0),
    .out_tvalid     (),
    .out_tready     (1'b1),
    .out_tdata      (),
    .out_tkeep      (),
    .out_tlast      (),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   (8'd0),
    .ring_in_first  (1'b0),
    .ring_in_last   (1'b0),
    .ring_out_valid (),
    .ring_out_ready (1'b1),
    .ring_out_data  (),
    .ring_out_first (),
    .ring_out_last  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bit          sent [CHAINS][SHIFTS];
  logic [31:0] state [CHAINS];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];
  int          first_wrong [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // A bit driven before rising edge n leaves chain k after edge n + LENGTH[k] - 1 and is
  // read at the falling edge that follows, inverted once for every inverting stage.
  initial begin
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      first_wrong[chain] = -1;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][shift] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && shift >= LENGTH[chain] - 1) begin
          expected = sent[chain][shift - LENGTH[chain] + 1] ^ INVERTED[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
          if (scan_out[chain] !== expected && first_wrong[chain] < 0) begin
            first_wrong[chain] = shift;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d compared %0d wrong %0d unknown %0d first_wrong %0d",
               chain, compared[chain], wrong[chain], unknown[chain], first_wrong[chain]);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
