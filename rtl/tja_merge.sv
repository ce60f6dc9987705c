// Merge of the row FIFOs into one pair stream in output order. Each cycle it
// takes the first two pending pairs of the head entries, group cur (stamp
// equal to cur) by row and column before group cur + 1, and tells every row
// which bits and heads went. The chosen pairs get their OIDs from the slot's
// bases one stage later and go to the pair buffer in the stage after that.
// The merge also owns the stamp counter of the FIFO write stage, the OID base
// table, the slot release queue and the job-end pulse.
module tja_merge #(
  parameter int GRID_ROWS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       job_start,

  // FIFO write stage
  input  logic [GRID_ROWS-1:0]       af_east,
  input  logic [GRID_ROWS-1:0]       row_nonzero,
  input  logic                       end_valid,
  input  logic [1:0]                 end_slot,
  input  logic                       end_block_end,
  input  logic                       end_job_end,
  output logic [8:0]                 stamp,

  // row FIFO heads
  input  logic [GRID_ROWS-1:0]       head0_valid,
  input  logic [GRID_ROWS-1:0][7:0]  head0_bits,
  input  logic [GRID_ROWS-1:0][8:0]  head0_stamp,
  input  logic [GRID_ROWS-1:0][11:0] head0_meta,
  input  logic [GRID_ROWS-1:0]       head1_valid,
  input  logic [GRID_ROWS-1:0][7:0]  head1_bits,
  input  logic [GRID_ROWS-1:0][8:0]  head1_stamp,
  input  logic [GRID_ROWS-1:0][11:0] head1_meta,
  output logic [GRID_ROWS-1:0][7:0]  take0,
  output logic [GRID_ROWS-1:0][7:0]  take1,
  output logic [GRID_ROWS-1:0]       pop0,
  output logic [GRID_ROWS-1:0]       pop1,

  // OID base table
  input  logic                       alloc_valid,
  input  logic [1:0]                 alloc_slot,
  input  logic [31:0]                alloc_outer_base,
  input  logic [31:0]                alloc_inner_base,
  output logic [3:0]                 slot_busy,

  // pair buffer
  input  logic                       pair_hold,
  output logic [1:0]                 pair_valid,
  output logic [1:0][63:0]           pair_data,
  output logic                       job_end
);

  localparam int ROWS = GRID_ROWS;
  localparam int GROUPS = 2 * GRID_ROWS;
  localparam int CELLS = 8 * GRID_ROWS;

  // meta: {pos[11:4], pass[3:2], slot[1:0]}

  logic [8:0] cur_q;
  logic [8:0] cur_next_q;

  // Groups 0 .. ROWS-1 hold stamp cur and ROWS .. GROUPS-1 stamp cur + 1.
  // Stamps rise along a FIFO, so head1 can hold cur + 1 only behind a head0
  // of cur, and its compare needs no qualification by head0.
  logic [ROWS-1:0]          is_cur0;
  logic [ROWS-1:0]          is_next0;
  logic [ROWS-1:0]          is_next1;
  logic [GROUPS-1:0][7:0]   group_bits;
  logic [GROUPS-1:0][11:0]  group_meta;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      is_cur0[r] = head0_valid[r] & (head0_stamp[r] == cur_q);
      is_next0[r] = head0_valid[r] & (head0_stamp[r] == cur_next_q);
      is_next1[r] = head1_valid[r] & (head1_stamp[r] == cur_next_q);
      group_bits[r] = is_cur0[r] ? head0_bits[r] : 8'h00;
      group_bits[ROWS + r] = is_next0[r] ? head0_bits[r] : (is_next1[r] ? head1_bits[r] : 8'h00);
      group_meta[r] = head0_meta[r];
      group_meta[ROWS + r] = is_next0[r] ? head0_meta[r] : head1_meta[r];
    end
  end

  // first and second pair inside each group
  logic [GROUPS-1:0][7:0] first_bit;
  logic [GROUPS-1:0][7:0] second_bit;
  logic [GROUPS-1:0][2:0] first_column;
  logic [GROUPS-1:0][2:0] second_column;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0]      group_two;
  logic [GROUPS-1:0]      group_three;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0] seen_one;
      logic [7:0] seen_two;
      seen_one = 8'h00;
      seen_two = 8'h00;
      for (int i = 1; i < 8; i++) begin
        seen_one[i] = seen_one[i-1] | group_bits[g][i-1];
        seen_two[i] = seen_two[i-1] | (group_bits[g][i-1] & seen_one[i-1]);
      end
      first_bit[g] = group_bits[g] & ~seen_one;
      second_bit[g] = group_bits[g] & seen_one & ~seen_two;
      group_any[g] = |group_bits[g];
      group_two[g] = |(group_bits[g] & seen_one);
      group_three[g] = |(group_bits[g] & seen_two);
      first_column[g] = 3'd0;
      second_column[g] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        first_column[g] = first_column[g] | (first_bit[g][i] ? 3'(i) : 3'd0);
        second_column[g] = second_column[g] | (second_bit[g][i] ? 3'(i) : 3'd0);
      end
    end
  end

  // pairs taken before each group, saturated at two
  logic [GROUPS-1:0] before_one;
  logic [GROUPS-1:0] before_two;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      before_one[g] = 1'b0;
      before_two[g] = 1'b0;
      for (int j = 0; j < g; j++) begin
        before_one[g] = before_one[g] | group_any[j];
        before_two[g] = before_two[g] | group_two[j];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < g; j++) begin
        before_two[g] = before_two[g] | (group_any[j] & before_one[j]);
      end
    end
  end

  // bits and heads taken
  logic [GROUPS-1:0][7:0] group_take;
  logic [GROUPS-1:0]      group_empties;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (pair_hold) begin
        group_take[g] = 8'h00;
      end else if (!before_one[g]) begin
        group_take[g] = first_bit[g] | second_bit[g];
      end else if (!before_two[g]) begin
        group_take[g] = first_bit[g];
      end else begin
        group_take[g] = 8'h00;
      end
      group_empties[g] = ~pair_hold & group_any[g]
                         & ((~before_one[g] & ~group_three[g]) | (before_one[g] & ~before_two[g] & ~group_two[g]));
    end
    for (int r = 0; r < ROWS; r++) begin
      take0[r] = is_cur0[r] ? group_take[r] : (is_next0[r] ? group_take[ROWS + r] : 8'h00);
      take1[r] = is_next1[r] ? group_take[ROWS + r] : 8'h00;
      pop0[r] = is_cur0[r] ? group_empties[r] : (is_next0[r] & group_empties[ROWS + r]);
      pop1[r] = is_next1[r] & group_empties[r] & group_empties[ROWS + r];
    end
  end

  // cur advance
  logic cur_any;
  logic cur_two;
  logic cur_three;
  logic next_any;
  logic next_two;
  logic cur_done;
  logic both_done;

  always_comb begin
    logic next_seen;
    cur_any = |group_any[ROWS-1:0];
    cur_two = before_two[ROWS-1] | group_two[ROWS-1] | (group_any[ROWS-1] & before_one[ROWS-1]);
    cur_three = 1'b0;
    for (int g = 0; g < ROWS; g++) begin
      cur_three = cur_three | group_three[g] | (group_two[g] & before_one[g]) | (group_any[g] & before_two[g]);
    end
    next_any = |group_any[GROUPS-1:ROWS];
    next_two = 1'b0;
    next_seen = 1'b0;
    for (int g = ROWS; g < GROUPS; g++) begin
      next_two = next_two | group_two[g] | (group_any[g] & next_seen);
      next_seen = next_seen | group_any[g];
    end
    cur_done = ~pair_hold & cur_any & ~cur_three;
    both_done = ~pair_hold & cur_any & ~cur_two & next_any & ~next_two;
  end

  logic [8:0] cur_plus2;
  logic [8:0] cur_plus3;

  assign cur_plus2 = cur_q + 9'd2;
  assign cur_plus3 = cur_q + 9'd3;

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      cur_q <= 9'd0;
      cur_next_q <= 9'd1;
    end else if (both_done) begin
      cur_q <= cur_plus2;
      cur_next_q <= cur_plus3;
    end else if (cur_done) begin
      cur_q <= cur_next_q;
      cur_next_q <= cur_plus2;
    end
  end

  // selected pairs
  logic                   pick_valid0;
  logic                   pick_valid1;
  logic [3:0]             pick_row0;
  logic [3:0]             pick_row1;
  logic [2:0]             pick_column0;
  logic [2:0]             pick_column1;
  logic [11:0]            pick_meta0;
  logic [11:0]            pick_meta1;

  always_comb begin
    logic first_here;
    logic second_same;
    logic second_other;
    pick_valid0 = 1'b0;
    pick_valid1 = 1'b0;
    pick_row0 = 4'd0;
    pick_row1 = 4'd0;
    pick_column0 = 3'd0;
    pick_column1 = 3'd0;
    pick_meta0 = 12'd0;
    pick_meta1 = 12'd0;
    for (int g = 0; g < GROUPS; g++) begin
      first_here = group_any[g] & ~before_one[g];
      second_same = group_two[g] & ~before_one[g];
      second_other = group_any[g] & before_one[g] & ~before_two[g];
      pick_valid0 = pick_valid0 | first_here;
      pick_valid1 = pick_valid1 | second_same | second_other;
      pick_row0 = pick_row0 | (first_here ? 4'(g % ROWS) : 4'd0);
      pick_row1 = pick_row1 | ((second_same | second_other) ? 4'(g % ROWS) : 4'd0);
      pick_column0 = pick_column0 | (first_here ? first_column[g] : 3'd0);
      pick_column1 = pick_column1 | (second_same ? second_column[g] : 3'd0)
                                  | (second_other ? first_column[g] : 3'd0);
      pick_meta0 = pick_meta0 | (first_here ? group_meta[g] : 12'd0);
      pick_meta1 = pick_meta1 | ((second_same | second_other) ? group_meta[g] : 12'd0);
    end
  end

  logic [1:0]        sel_valid_q;
  logic [1:0][3:0]   sel_row_q;
  logic [1:0][2:0]   sel_column_q;
  logic [1:0][11:0]  sel_meta_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid_q <= 2'b00;
    end else begin
      sel_valid_q <= {pick_valid1 & ~pair_hold, pick_valid0 & ~pair_hold};
    end
  end

  always_ff @(posedge clk) begin
    sel_row_q <= {pick_row1, pick_row0};
    sel_column_q <= {pick_column1, pick_column0};
    sel_meta_q <= {pick_meta1, pick_meta0};
  end

  // OID base table
  logic [3:0][31:0] table_outer;
  logic [3:0][31:0] table_inner;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_clk;

    tja_clock_gate #(.DRIVE(4)) u_slot_gate (
      .clk         (clk),
      .enable      ((alloc_valid & (alloc_slot == 2'(s))) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [31:0] outer_base_q;
    logic [31:0] inner_base_q;

    always_ff @(posedge slot_clk) begin
      outer_base_q <= alloc_outer_base;
      inner_base_q <= alloc_inner_base;
    end

    assign table_outer[s] = outer_base_q;
    assign table_inner[s] = inner_base_q;
  end

  // OID rebuild
  logic [1:0][63:0] oid_pair;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0] slot;
      logic [1:0] pass;
      logic [7:0] inner_pos;
      logic [8:0] outer_pos;
      slot = sel_meta_q[p][1:0];
      pass = sel_meta_q[p][3:2];
      inner_pos = sel_meta_q[p][11:4];
      outer_pos = 9'(pass) * 9'(CELLS) + {2'b00, sel_row_q[p], sel_column_q[p]};
      oid_pair[p][63:32] = table_outer[slot] + {23'd0, outer_pos};
      oid_pair[p][31:0] = table_inner[slot] + {24'd0, inner_pos};
    end
  end

  logic [1:0]       pair_valid_q;
  logic [1:0][63:0] pair_data_q;
  logic             pair_clk;

  tja_clock_gate #(.DRIVE(4)) u_pair_gate (
    .clk         (clk),
    .enable      (sel_valid_q[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data_q <= oid_pair;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 2'b00;
    end else begin
      pair_valid_q <= sel_valid_q;
    end
  end

  assign pair_valid = pair_valid_q;
  assign pair_data = pair_data_q;

  // stamp counter of the FIFO write stage
  logic       east_stall;
  logic       stamp_step;
  logic [8:0] stamp_q;
  logic [8:0] stamp_after;

  assign east_stall = |af_east;
  assign stamp_step = end_valid & (|row_nonzero) & ~east_stall;
  assign stamp_after = stamp_q + {8'd0, stamp_step};

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      stamp_q <= 9'd0;
    end else begin
      stamp_q <= stamp_after;
    end
  end

  assign stamp = stamp_q;

  // slot release queue
  logic [3:0][1:0] record_slot_q;
  logic [3:0][8:0] record_stamp_q;
  logic [1:0]      record_head_q;
  logic [1:0]      record_tail_q;
  logic [2:0]      record_count_q;
  logic            record_push;
  logic            record_pop;
  logic [8:0]      head_stamp;
  logic [8:0]      head_distance;
  logic            record_clk;

  assign record_push = end_block_end & ~east_stall;
  assign head_stamp = record_stamp_q[record_head_q];
  // The oldest record goes once cur has reached or passed its stamp. cur can
  // step by two in a cycle, and by the time a record reaches the head of the
  // queue cur may be several stamps past it, so equality is not enough. Live
  // stamps span far less than half of the 9-bit range, so the sign of the
  // difference tells the order.
  assign head_distance = cur_q - head_stamp;
  assign record_pop = (record_count_q != 3'd0) & ~head_distance[8];

  tja_clock_gate #(.DRIVE(3)) u_record_gate (
    .clk         (clk),
    .enable      (record_push | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_slot_q[record_tail_q] <= end_slot;
    record_stamp_q[record_tail_q] <= stamp_after;
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      record_head_q <= 2'd0;
      record_tail_q <= 2'd0;
      record_count_q <= 3'd0;
    end else begin
      record_head_q <= record_head_q + {1'b0, record_pop};
      record_tail_q <= record_tail_q + {1'b0, record_push};
      record_count_q <= record_count_q + {2'b00, record_push} - {2'b00, record_pop};
    end
  end

  // release two cycles after cur reached the record
  logic       release_a_q;
  logic       release_b_q;
  logic [1:0] release_a_slot_q;
  logic [1:0] release_b_slot_q;
  logic [3:0] busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_a_q <= 1'b0;
      release_b_q <= 1'b0;
      release_a_slot_q <= 2'd0;
      release_b_slot_q <= 2'd0;
      busy_q <= 4'h0;
    end else begin
      release_a_q <= record_pop;
      release_a_slot_q <= record_slot_q[record_head_q];
      release_b_q <= release_a_q;
      release_b_slot_q <= release_a_slot_q;
      for (int s = 0; s < 4; s++) begin
        if (alloc_valid && alloc_slot == 2'(s)) begin
          busy_q[s] <= 1'b1;
        end else if (release_b_q && release_b_slot_q == 2'(s)) begin
          busy_q[s] <= 1'b0;
        end
      end
    end
  end

  assign slot_busy = busy_q;

  // job end
  logic end_seen_q;
  logic job_end_q;
  logic drained;

  assign drained = (busy_q == 4'h0) & (record_count_q == 3'd0) & ~release_a_q & ~release_b_q
                   & (sel_valid_q == 2'b00);

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      end_seen_q <= 1'b0;
      job_end_q <= 1'b0;
    end else begin
      job_end_q <= end_seen_q & drained;
      if (end_seen_q && drained) begin
        end_seen_q <= 1'b0;
      end else if (end_job_end && !east_stall) begin
        end_seen_q <= 1'b1;
      end
    end
  end

  assign job_end = job_end_q;

endmodule
