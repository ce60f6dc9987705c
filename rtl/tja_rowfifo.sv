// Match FIFO of one grid row. The two oldest entries sit in head registers
// that the merge reads directly, and the other sixteen in an array split into
// an even and an odd bank, so that both refills after a double pop come from
// one eight-way read per bank. The almost-full flag is kept in three copies,
// one per region that the stall freezes.
module tja_rowfifo #(
  parameter int GRID_ROWS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [GRID_ROWS-1:0] af_east_all,

  input  logic                 write_valid,
  input  logic                 write_nonzero,
  input  logic [7:0]           write_bits,
  input  logic [8:0]           write_stamp,
  input  logic [11:0]          write_meta,

  input  logic [7:0]           take0,
  input  logic [7:0]           take1,
  input  logic                 pop0,
  input  logic                 pop1,

  output logic                 head0_valid,
  output logic [7:0]           head0_bits,
  output logic [8:0]           head0_stamp,
  output logic [11:0]          head0_meta,
  output logic                 head1_valid,
  output logic [7:0]           head1_bits,
  output logic [8:0]           head1_stamp,
  output logic [11:0]          head1_meta,

  output logic                 af_west_q,
  output logic                 af_grid_q,
  output logic                 af_east_q
);

  // entry: {bits[28:21], stamp[20:12], meta[11:0]}
  localparam int BITS_LSB = 21;

  logic        stall;
  logic        write_en;
  logic [28:0] write_entry;

  assign stall = |af_east_all;
  assign write_en = write_valid & write_nonzero & ~stall;
  assign write_entry = {write_bits, write_stamp, write_meta};

  // state
  logic        head0_valid_q;
  logic        head1_valid_q;
  logic [28:0] head0_q;
  logic [28:0] head1_q;
  logic [3:0]  read_ptr_q;
  logic [3:0]  write_ptr_q;
  logic [4:0]  array_count_q;
  logic [15:0][28:0] array_word;

  // oldest two array entries
  logic [2:0]  even_index;
  logic [2:0]  odd_index;
  logic [28:0] even_word;
  logic [28:0] odd_word;
  logic [28:0] array_first;
  logic [28:0] array_second;
  logic        array_one;
  logic        array_two;

  assign even_index = read_ptr_q[3:1] + {2'b00, read_ptr_q[0]};
  assign odd_index = read_ptr_q[3:1];
  assign even_word = array_word[{even_index, 1'b0}];
  assign odd_word = array_word[{odd_index, 1'b1}];
  assign array_first = read_ptr_q[0] ? odd_word : even_word;
  assign array_second = read_ptr_q[0] ? even_word : odd_word;
  assign array_one = array_count_q != 5'd0;
  assign array_two = array_count_q >= 5'd2;

  // head update
  logic [28:0] head0_rest;
  logic [28:0] head1_rest;
  logic [28:0] head0_next;
  logic [28:0] head1_next;
  logic        head0_valid_next;
  logic        head1_valid_next;
  logic [1:0]  read_step;
  logic        array_push;

  assign head0_rest = {head0_q[28:BITS_LSB] & ~take0, head0_q[BITS_LSB-1:0]};
  assign head1_rest = {head1_q[28:BITS_LSB] & ~take1, head1_q[BITS_LSB-1:0]};

  always_comb begin
    if (pop1) begin
      head0_next = array_one ? array_first : write_entry;
      head1_next = array_two ? array_second : write_entry;
      head0_valid_next = array_one | write_en;
      head1_valid_next = array_two | (array_one & write_en);
      read_step = array_two ? 2'd2 : {1'b0, array_one};
      array_push = write_en & array_two;
    end else if (pop0) begin
      head0_next = head1_valid_q ? head1_rest : write_entry;
      head1_next = array_one ? array_first : write_entry;
      head0_valid_next = head1_valid_q | write_en;
      head1_valid_next = head1_valid_q & (array_one | write_en);
      read_step = {1'b0, array_one};
      array_push = write_en & array_one;
    end else begin
      head0_next = head0_valid_q ? head0_rest : write_entry;
      head1_next = head1_valid_q ? head1_q : write_entry;
      head0_valid_next = head0_valid_q | write_en;
      head1_valid_next = head1_valid_q | (head0_valid_q & write_en);
      read_step = 2'd0;
      array_push = write_en & head1_valid_q;
    end
  end

  // The head gate opens whenever a head is valid rather than on a take, to
  // keep the pop decision of the merge off the gate enable.
  logic head_clk;

  tja_clock_gate #(.DRIVE(4)) u_head_gate (
    .clk         (clk),
    .enable      (write_en | head0_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head0_q <= head0_next;
    head1_q <= head1_next;
  end

  // The sums are formed from the registers ahead of the pop decision, which
  // then only selects one of them.
  logic [3:0] read_ptr_plus1;
  logic [3:0] read_ptr_plus2;
  logic [3:0] write_ptr_plus1;
  logic [4:0] count_minus2;
  logic [4:0] count_minus1;
  logic [4:0] count_plus1;
  logic [3:0] read_ptr_next;
  logic [4:0] array_count_next;

  assign read_ptr_plus1 = read_ptr_q + 4'd1;
  assign read_ptr_plus2 = read_ptr_q + 4'd2;
  assign write_ptr_plus1 = write_ptr_q + 4'd1;
  assign count_minus2 = array_count_q - 5'd2;
  assign count_minus1 = array_count_q - 5'd1;
  assign count_plus1 = array_count_q + 5'd1;

  always_comb begin
    case (read_step)
      2'd1: read_ptr_next = read_ptr_plus1;
      2'd2: read_ptr_next = read_ptr_plus2;
      default: read_ptr_next = read_ptr_q;
    endcase
    case ({read_step, array_push})
      3'b001: array_count_next = count_plus1;
      3'b010: array_count_next = count_minus1;
      3'b011: array_count_next = array_count_q;
      3'b100: array_count_next = count_minus2;
      3'b101: array_count_next = count_minus1;
      default: array_count_next = array_count_q;
    endcase
  end

  // pointers, valid bits and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      head0_valid_q <= 1'b0;
      head1_valid_q <= 1'b0;
      read_ptr_q <= 4'd0;
      write_ptr_q <= 4'd0;
      array_count_q <= 5'd0;
      af_west_q <= 1'b0;
      af_grid_q <= 1'b0;
      af_east_q <= 1'b0;
    end else begin
      head0_valid_q <= head0_valid_next;
      head1_valid_q <= head1_valid_next;
      read_ptr_q <= read_ptr_next;
      write_ptr_q <= array_push ? write_ptr_plus1 : write_ptr_q;
      array_count_q <= array_count_next;
      af_west_q <= head0_valid_q & head1_valid_q & (array_count_q >= 5'd15);
      af_grid_q <= head0_valid_q & head1_valid_q & (array_count_q >= 5'd15);
      af_east_q <= head0_valid_q & head1_valid_q & (array_count_q >= 5'd15);
    end
  end

  // Every write also lands in the array slot under the write pointer, which
  // keeps the pop decision out of the entry gate enables. The pointer moves
  // only when the entry belongs to the array. The slot is always free here
  // because a write happens only while the array holds at most 15 entries.
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic entry_clk;

    tja_clock_gate #(.DRIVE(3)) u_entry_gate (
      .clk         (clk),
      .enable      ((write_en & (write_ptr_q == 4'(entry))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [28:0] word_q;

    always_ff @(posedge entry_clk) begin
      word_q <= write_entry;
    end

    assign array_word[entry] = word_q;
  end

  assign head0_valid = head0_valid_q;
  assign head0_bits = head0_q[28:BITS_LSB];
  assign head0_stamp = head0_q[20:12];
  assign head0_meta = head0_q[11:0];
  assign head1_valid = head1_valid_q;
  assign head1_bits = head1_q[28:BITS_LSB];
  assign head1_stamp = head1_q[20:12];
  assign head1_meta = head1_q[11:0];

endmodule
