// One key bank: a 256 x 32 SRAM, with the filter valid bits beside inner banks
module tja_keybuf #(
  parameter bit FILTER_BITS = 0
) (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        write_filter,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  output logic        read_filter
);

  // The ingress and the sequencer never own a bank at the same time, so the
  // two ports share the single macro port without arbitration.
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (write_enable | read_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_addr : read_addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  if (FILTER_BITS) begin : g_filter
    logic [255:0] filter_q;

    // one flop per slot, written through its own enable mux
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 256; slot++) begin
        if (write_enable && write_addr == 8'(slot)) begin
          filter_q[slot] <= write_filter;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_filter <= filter_q[read_addr];
      end
    end
  end else begin : g_no_filter
    logic unused_filter;

    assign unused_filter = write_filter;
    assign read_filter = 1'b1;
  end

endmodule
