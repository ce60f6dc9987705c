// Pair buffer of 256 pairs in two register files. Pair k of a job goes to
// u_low (even k) or u_high (odd k) at word k/2, so a word read from both
// macros at one address is a beat with the older pair in the low half. The
// newest word is held back until another pair arrives or the job end is
// seen, so that the last beat of a job can carry out_tlast.
module tja_pairbuf (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       pair_valid,
  input  logic [1:0][63:0] pair_data,
  input  logic             job_end,
  input  logic             job_start,
  output logic             pair_hold,
  output logic             beat_valid,
  output logic [127:0]     beat_data,
  output logic [15:0]      beat_keep,
  output logic             beat_last,
  input  logic             beat_allow
);

  // write side
  logic       write_odd;
  logic [6:0] low_word;
  logic [6:0] high_word;
  logic       low_write;
  logic       high_write;
  logic [63:0] low_data;
  logic [63:0] high_data;

  assign low_write  = pair_valid[0] & (~write_odd | pair_valid[1]);
  assign high_write = pair_valid[0] & (write_odd | pair_valid[1]);
  assign low_data   = write_odd ? pair_data[1] : pair_data[0];
  assign high_data  = write_odd ? pair_data[0] : pair_data[1];

  logic write_clk;

  tja_clock_gate #(.DRIVE(2)) u_write_gate (
    .clk         (clk),
    .enable      (pair_valid[0] | job_start | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst || job_start) begin
      write_odd <= 1'b0;
      low_word  <= 7'd0;
      high_word <= 7'd0;
    end else begin
      write_odd <= write_odd ^ (pair_valid[0] & ~pair_valid[1]);
      if (low_write) begin
        low_word <= low_word + 7'd1;
      end
      if (high_write) begin
        high_word <= high_word + 7'd1;
      end
    end
  end

  // read decision
  // Words are read only when a pair lies beyond them, or at the job end.
  // A read therefore never meets a write of its own word, because the write
  // pointer is already past it and pair_hold keeps it from wrapping.
  logic [8:0] stored;
  logic       end_pending;
  logic [6:0] read_word;
  logic       read_full;
  logic       read_last;
  logic       read_empty;
  logic       issue;
  logic       issue_read;

  assign read_full  = (stored[8:2] != 7'd0) | (stored[1:0] == 2'd3);
  assign read_last  = end_pending & ~read_full;
  assign read_empty = read_last & (stored == 9'd0);
  assign issue      = beat_allow & (read_full | read_last);
  assign issue_read = issue & ~read_empty;

  // stored pairs and hold
  // The hold compares the registered count and allows for the two pairs
  // that may be written in this cycle, to keep the adder out of its path.
  logic [1:0] written;
  logic [1:0] taken;
  logic [8:0] stored_next;

  assign written     = 2'(low_write) + 2'(high_write);
  assign taken       = issue_read ? (stored == 9'd1 ? 2'd1 : 2'd2) : 2'd0;
  assign stored_next = stored + 9'(written) - 9'(taken);

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      stored      <= 9'd0;
      end_pending <= 1'b0;
      read_word   <= 7'd0;
      pair_hold   <= 1'b0;
    end else begin
      stored    <= stored_next;
      pair_hold <= stored > 9'd246;
      if (job_end) begin
        end_pending <= 1'b1;
      end else if (issue && read_last) begin
        end_pending <= 1'b0;
      end
      if (issue_read) begin
        read_word <= read_word + 7'd1;
      end
    end
  end

  // beat registers
  logic keep_low;
  logic keep_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      keep_low   <= 1'b0;
      keep_high  <= 1'b0;
    end else begin
      beat_valid <= issue;
      beat_last  <= issue & read_last;
      keep_low   <= issue_read;
      keep_high  <= issue_read & (stored != 9'd1);
    end
  end

  assign beat_keep = {{8{keep_high}}, {8{keep_low}}};

  // macros
  logic [63:0] low_read;
  logic [63:0] high_read;

  fakeregfile_128x64 u_low (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (low_write),
    .ren_in    (issue_read),
    .waddr_in  (low_word),
    .raddr_in  (read_word),
    .wdata_in  (low_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (low_read)
  );

  fakeregfile_128x64 u_high (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (high_write),
    .ren_in    (issue_read),
    .waddr_in  (high_word),
    .raddr_in  (read_word),
    .wdata_in  (high_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (high_read)
  );

  assign beat_data = {high_read, low_read};

endmodule
