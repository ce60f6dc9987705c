// Ingress of the key stream. Beats are taken into two beat registers while
// the bank of the block they belong to is free, and their keys are written
// into that bank one per cycle in lane order, with the range filter result
// for inner keys. The block type and bank follow from the position in the
// stream order, and in_tuser only checks it. A completed block hands its bank
// and length to the sequencer until the sequencer releases it.
module tja_ingress (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             job_start,
  input  logic             job_active,
  input  logic             cfg_signed,
  input  logic [31:0]      cfg_filter_lo,
  input  logic [31:0]      cfg_filter_hi,
  input  logic [31:0]      cfg_outer_len,
  input  logic [31:0]      cfg_inner_len,

  input  logic             in_tvalid,
  output logic             in_tready,
  input  logic [127:0]     in_tdata,
  input  logic [15:0]      in_tkeep,
  input  logic             in_tlast,
  input  logic             in_tuser,
  output logic             stream_error,

  // banks: 0 outer0, 1 outer1, 2 inner0, 3 inner1
  output logic [3:0]       bank_write,
  output logic [7:0]       write_addr,
  output logic [31:0]      write_key,
  output logic             write_filter,
  input  logic [3:0]       bank_release,
  output logic [3:0]       bank_full,
  output logic [3:0][8:0]  bank_length
);

  // job shape
  logic [23:0] outer_last_block;
  logic [23:0] inner_last_block;
  logic        job_empty;

  assign outer_last_block = 24'((cfg_outer_len - 32'd1) >> 8);
  assign inner_last_block = 24'((cfg_inner_len - 32'd1) >> 8);
  assign job_empty = (cfg_outer_len == 32'd0) | (cfg_inner_len == 32'd0);

  // stream position of the next beat
  logic        ready_q;
  logic        expect_inner_q;
  logic [23:0] outer_block_q;
  logic [23:0] inner_block_q;
  logic        outer_bank_q;
  logic        inner_bank_q;
  logic        in_block_q;
  logic        stream_done_q;

  logic        transfer;
  logic [1:0]  accept_bank;
  logic [3:0]  lanes_in;
  logic [3:0]  lanes_mixed;

  assign transfer = in_tvalid & ready_q;
  assign accept_bank = expect_inner_q ? {1'b1, inner_bank_q} : {1'b0, outer_bank_q};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lanes_in[lane] = &in_tkeep[4*lane +: 4];
      lanes_mixed[lane] = (|in_tkeep[4*lane +: 4]) & ~lanes_in[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_inner_q <= 1'b0;
      outer_block_q <= 24'd0;
      inner_block_q <= 24'd0;
      outer_bank_q <= 1'b0;
      inner_bank_q <= 1'b0;
      in_block_q <= 1'b0;
      stream_done_q <= 1'b1;
    end else if (job_start) begin
      expect_inner_q <= 1'b0;
      outer_block_q <= 24'd0;
      inner_block_q <= 24'd0;
      outer_bank_q <= 1'b0;
      inner_bank_q <= 1'b0;
      in_block_q <= 1'b0;
      stream_done_q <= job_empty;
    end else if (transfer) begin
      in_block_q <= ~in_tlast;
      if (in_tlast && !expect_inner_q) begin
        expect_inner_q <= 1'b1;
        outer_bank_q <= ~outer_bank_q;
      end else if (in_tlast) begin
        inner_bank_q <= ~inner_bank_q;
        if (inner_block_q == inner_last_block) begin
          inner_block_q <= 24'd0;
          expect_inner_q <= 1'b0;
          if (outer_block_q == outer_last_block) begin
            stream_done_q <= 1'b1;
          end else begin
            outer_block_q <= outer_block_q + 24'd1;
          end
        end else begin
          inner_block_q <= inner_block_q + 24'd1;
        end
      end
    end
  end

  // beat registers
  logic         head_valid_q;
  logic [127:0] head_data_q;
  logic [3:0]   head_lanes_q;
  logic         head_last_q;
  logic [1:0]   head_bank_q;
  logic         tail_valid_q;
  logic [127:0] tail_data_q;
  logic [3:0]   tail_lanes_q;
  logic         tail_last_q;
  logic [1:0]   tail_bank_q;

  logic         head_pop;
  logic         to_head;
  logic         head_load;
  logic         tail_load;
  logic [3:0]   head_lanes_left;

  assign to_head = ~head_valid_q | (head_pop & ~tail_valid_q);
  assign head_load = (transfer & to_head) | (head_pop & tail_valid_q);
  assign tail_load = transfer & ~to_head;

  logic head_clk;
  logic tail_clk;

  tja_clock_gate #(.DRIVE(4)) u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tja_clock_gate #(.DRIVE(4)) u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_pop && tail_valid_q) begin
      head_data_q <= tail_data_q;
      head_last_q <= tail_last_q;
      head_bank_q <= tail_bank_q;
    end else begin
      head_data_q <= in_tdata;
      head_last_q <= in_tlast;
      head_bank_q <= accept_bank;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data_q <= in_tdata;
    tail_lanes_q <= lanes_in;
    tail_last_q <= in_tlast;
    tail_bank_q <= accept_bank;
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      head_lanes_q <= 4'h0;
    end else begin
      head_valid_q <= (head_valid_q & ~head_pop) | tail_valid_q | transfer;
      tail_valid_q <= (tail_valid_q & ~head_pop) | (transfer & ~to_head);
      if (head_pop && tail_valid_q) begin
        head_lanes_q <= tail_lanes_q;
      end else if (transfer && to_head) begin
        head_lanes_q <= lanes_in;
      end else begin
        head_lanes_q <= head_lanes_left;
      end
    end
  end

  // four-to-one serialiser
  logic [3:0]  lane_pick;
  logic [31:0] lane_key;
  logic        has_key;
  logic [8:0]  block_count_q;
  logic        room;
  logic        key_write;
  logic        key_drop;

  always_comb begin
    lane_pick = 4'h0;
    lane_key = 32'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (head_lanes_q[lane]) begin
        lane_pick = 4'h1 << lane;
        lane_key = head_data_q[32*lane +: 32];
      end
    end
  end

  assign has_key = |head_lanes_q;
  assign head_lanes_left = head_lanes_q & ~lane_pick;
  assign head_pop = head_valid_q & (head_lanes_left == 4'h0);
  assign room = ~block_count_q[8];
  assign key_write = head_valid_q & has_key & room;
  assign key_drop = head_valid_q & has_key & ~room;

  // bank write stage
  logic       write_clk;
  logic       block_done_q;
  logic [1:0] block_done_bank_q;
  logic [8:0] block_done_length_q;

  tja_clock_gate #(.DRIVE(4)) u_write_gate (
    .clk         (clk),
    .enable      (key_write | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_key <= lane_key;
    write_addr <= block_count_q[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      bank_write <= 4'h0;
      block_count_q <= 9'd0;
      block_done_q <= 1'b0;
      block_done_bank_q <= 2'd0;
      block_done_length_q <= 9'd0;
    end else begin
      bank_write <= key_write ? (4'h1 << head_bank_q) : 4'h0;
      block_done_q <= head_pop & head_last_q;
      block_done_bank_q <= head_bank_q;
      block_done_length_q <= block_count_q + {8'd0, key_write};
      if (head_pop && head_last_q) begin
        block_count_q <= 9'd0;
      end else begin
        block_count_q <= block_count_q + {8'd0, key_write};
      end
    end
  end

  // range filter on the key being written
  logic [31:0] key_ordered;
  logic [31:0] low_ordered;
  logic [31:0] high_ordered;

  assign key_ordered = {write_key[31] ^ cfg_signed, write_key[30:0]};
  assign low_ordered = {cfg_filter_lo[31] ^ cfg_signed, cfg_filter_lo[30:0]};
  assign high_ordered = {cfg_filter_hi[31] ^ cfg_signed, cfg_filter_hi[30:0]};
  assign write_filter = (key_ordered >= low_ordered) & (key_ordered <= high_ordered);

  // bank ownership: filling by the ingress, full until the sequencer releases it
  logic [3:0]      fill_q;
  logic [3:0]      full_q;
  logic [3:0][8:0] length_q;

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      fill_q <= 4'h0;
      full_q <= 4'h0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (block_done_q && block_done_bank_q == 2'(bank)) begin
          fill_q[bank] <= 1'b0;
          full_q[bank] <= 1'b1;
        end else if (transfer && !in_block_q && accept_bank == 2'(bank)) begin
          fill_q[bank] <= 1'b1;
        end
        if (bank_release[bank]) begin
          full_q[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (block_done_q && block_done_bank_q == 2'(bank)) begin
        length_q[bank] <= block_done_length_q;
      end
    end
  end

  assign bank_full = full_q;
  assign bank_length = length_q;

  // ready for the next beat
  logic       bank_free;
  logic [1:0] beats_next;

  assign bank_free = in_block_q | ~(fill_q[accept_bank] | full_q[accept_bank]);
  assign beats_next = 2'(head_valid_q) + 2'(tail_valid_q) + 2'(transfer) - 2'(head_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= job_active & ~job_start & ~stream_done_q & ~(transfer & in_tlast) & (beats_next <= 2'd1)
                 & bank_free;
    end
  end

  assign in_tready = ready_q;

  // stream errors
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= (transfer & ((|lanes_mixed) | (in_tuser != expect_inner_q))) | key_drop;
    end
  end

endmodule
