// AXI4-Stream master for the pair beats. Every beat read from the pair
// buffer is written into a two-entry buffer and, when the output register is
// free or leaving, goes past it straight into the output register. Reads are
// allowed while the beats held plus the read in flight are at most two, so
// the three places are never overrun and a steady stream runs at one beat
// per cycle.
module tja_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_last,
  output logic         beat_allow,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,
  output logic [1:0]   sent_pairs,
  output logic         job_done
);

  // buffer entries
  logic [127:0] slot0_data;
  logic [15:0]  slot0_keep;
  logic         slot0_last;
  logic [127:0] slot1_data;
  logic [15:0]  slot1_keep;
  logic         slot1_last;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   buffered;
  logic         slot0_clk;
  logic         slot1_clk;

  tja_clock_gate #(.DRIVE(4)) u_slot0_gate (
    .clk         (clk),
    .enable      (beat_valid & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  tja_clock_gate #(.DRIVE(4)) u_slot1_gate (
    .clk         (clk),
    .enable      (beat_valid & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_data <= beat_data;
    slot0_keep <= beat_keep;
    slot0_last <= beat_last;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_data <= beat_data;
    slot1_keep <= beat_keep;
    slot1_last <= beat_last;
  end

  // output register
  logic out_load;
  logic out_clk;
  logic buffer_empty;
  logic consumed;

  assign out_load     = ~out_tvalid | out_tready;
  assign buffer_empty = buffered == 2'd0;
  assign consumed     = out_load & (~buffer_empty | beat_valid);

  tja_clock_gate #(.DRIVE(4)) u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
    end else begin
      out_tvalid <= ~buffer_empty | beat_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    if (buffer_empty) begin
      out_tdata <= beat_data;
      out_tkeep <= beat_keep;
      out_tlast <= beat_last;
    end else if (read_pointer) begin
      out_tdata <= slot1_data;
      out_tkeep <= slot1_keep;
      out_tlast <= slot1_last;
    end else begin
      out_tdata <= slot0_data;
      out_tkeep <= slot0_keep;
      out_tlast <= slot0_last;
    end
  end

  // pointers and read allowance
  // beat_allow assumes that a read was issued whenever it was high, because
  // the pair buffer reports the beat only a cycle later.
  logic       transfer;
  logic       valid_next;
  logic [1:0] buffered_next;
  logic [2:0] claimed_next;

  assign transfer      = out_tvalid & out_tready;
  assign valid_next    = ~out_load | ~buffer_empty | beat_valid;
  assign buffered_next = buffered + 2'(beat_valid) - 2'(consumed);
  assign claimed_next  = 3'(valid_next) + 3'(buffered_next) + 3'(beat_allow);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      buffered      <= 2'd0;
      beat_allow    <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ beat_valid;
      read_pointer  <= read_pointer ^ consumed;
      buffered      <= buffered_next;
      beat_allow    <= claimed_next <= 3'd2;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_pairs <= 2'd0;
      job_done   <= 1'b0;
    end else begin
      sent_pairs <= transfer ? 2'(out_tkeep[0]) + 2'(out_tkeep[8]) : 2'd0;
      job_done   <= transfer & out_tlast;
    end
  end

endmodule
