// Sequencer of the block pairs and passes. The loader reads the outer bank of
// the next pass into the grid's shadows, one cell per cycle from column 7 down
// in each row, and takes an OID base slot at the first pass of a block pair.
// The streamer issues the inner keys of a pass once the shadows are loaded,
// with the swap on its first slot, and ends block pairs and the job with
// marker slots. Both freeze under the stall and present the address sampled
// last to the banks, so that the word in flight is read again.
module tja_seq #(
  parameter int GRID_ROWS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [GRID_ROWS-1:0] af_west,
  output logic                 stall,

  input  logic                 job_start,
  input  logic [31:0]          cfg_outer_len,
  input  logic [31:0]          cfg_inner_len,
  input  logic [31:0]          cfg_outer_base,
  input  logic [31:0]          cfg_inner_base,

  // banks: 0 outer0, 1 outer1, 2 inner0, 3 inner1
  input  logic [3:0]           bank_full,
  input  logic [3:0][8:0]      bank_length,
  output logic [3:0]           bank_release,
  output logic [1:0]           outer_read_enable,
  output logic [7:0]           outer_read_addr,
  output logic [1:0]           inner_read_enable,
  output logic [7:0]           inner_read_addr,

  // inner read, one cycle after the address
  output logic                 inner_read,
  output logic                 inner_bank,
  output logic [7:0]           inner_pos,
  output logic [1:0]           inner_pass,
  output logic [1:0]           inner_slot,
  output logic                 inner_swap,
  output logic                 inner_block_end,
  output logic                 inner_job_end,

  // outer read, one cycle after the address
  output logic                 shadow_load,
  output logic                 shadow_read,
  output logic                 shadow_bank,
  output logic [3:0]           shadow_row,

  // OID base slots
  input  logic [3:0]           slot_busy,
  output logic                 alloc_valid,
  output logic [1:0]           alloc_slot,
  output logic [31:0]          alloc_outer_base,
  output logic [31:0]          alloc_inner_base
);

  localparam int CELLS = 8 * GRID_ROWS;
  localparam logic [3:0] LAST_ROW = 4'(GRID_ROWS - 1);

  assign stall = |af_west;

  // job shape
  logic [23:0] outer_last_block;
  logic [23:0] inner_last_block;
  logic        job_empty;

  assign outer_last_block = 24'((cfg_outer_len - 32'd1) >> 8);
  assign inner_last_block = 24'((cfg_inner_len - 32'd1) >> 8);
  assign job_empty = (cfg_outer_len == 32'd0) | (cfg_inner_len == 32'd0);

  logic [3:0] slot_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy_q <= 4'h0;
    end else begin
      slot_busy_q <= slot_busy;
    end
  end

  // --------------------------------------------------------------------
  // loader

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_WAIT,
    LOAD_RUN
  } load_state_t;

  load_state_t load_state_q;
  logic [23:0] load_outer_block_q;
  logic [23:0] load_inner_block_q;
  logic        load_outer_bank_q;
  logic        load_inner_bank_q;
  logic [1:0]  load_pass_q;
  logic [1:0]  load_pass_last_q;
  logic [1:0]  load_slot_q;
  logic [31:0] load_outer_base_q;
  logic [31:0] load_inner_base_q;
  logic [8:0]  load_pass_start_q;
  logic [8:0]  load_length_q;
  logic [3:0]  load_row_q;
  logic [2:0]  load_column_q;
  logic [8:0]  load_pos_q;

  logic        shadow_full_q;
  logic        next_inner_bank_q;
  logic [1:0]  next_slot_q;
  logic [1:0]  next_pass_q;
  logic        next_pass_last_q;
  logic        next_job_last_q;

  logic        outer_is_last;
  logic        inner_is_last;
  logic [8:0]  outer_length;
  logic [1:0]  pass_count_minus1;
  logic        load_start;
  logic        load_issue;
  logic [3:0]  issue_row;
  logic [2:0]  issue_column;
  logic [8:0]  issue_pos;
  logic [8:0]  issue_length;
  logic [1:0]  issue_pass_last;
  logic        issue_last_cell;
  logic        pass_is_last;
  logic        pair_is_last;

  assign outer_is_last = load_outer_block_q == outer_last_block;
  assign inner_is_last = load_inner_block_q == inner_last_block;
  assign outer_length = bank_length[{1'b0, load_outer_bank_q}];
  assign pass_count_minus1 = 2'((outer_length > 9'(CELLS)) + (outer_length > 9'(2 * CELLS))
                                + (outer_length > 9'(3 * CELLS)));

  assign load_start = (load_state_q == LOAD_WAIT) & ~shadow_full_q & bank_full[{1'b0, load_outer_bank_q}]
                      & ((load_pass_q != 2'd0) | ~slot_busy_q[load_slot_q]);
  assign load_issue = load_start | (load_state_q == LOAD_RUN);

  assign issue_row = load_start ? 4'd0 : load_row_q;
  assign issue_column = load_start ? 3'd7 : load_column_q;
  assign issue_pos = load_start ? load_pass_start_q + 9'd7 : load_pos_q;
  assign issue_length = load_start ? outer_length : load_length_q;
  assign issue_pass_last = (load_start && load_pass_q == 2'd0) ? pass_count_minus1 : load_pass_last_q;
  assign issue_last_cell = (issue_row == LAST_ROW) & (issue_column == 3'd0);
  assign pass_is_last = load_pass_q == issue_pass_last;
  assign pair_is_last = outer_is_last & inner_is_last;

  // loader walk and block pair descriptor
  logic loader_clk;

  tja_clock_gate #(.DRIVE(4)) u_loader_gate (
    .clk         (clk),
    .enable      ((~stall & load_issue) | job_start | rst),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  always_ff @(posedge loader_clk) begin
    if (rst) begin
      load_state_q <= LOAD_IDLE;
      load_outer_block_q <= 24'd0;
      load_inner_block_q <= 24'd0;
      load_outer_bank_q <= 1'b0;
      load_inner_bank_q <= 1'b0;
      load_pass_q <= 2'd0;
      load_pass_last_q <= 2'd0;
      load_slot_q <= 2'd0;
      load_pass_start_q <= 9'd0;
      load_row_q <= 4'd0;
      load_column_q <= 3'd0;
      load_pos_q <= 9'd0;
    end else if (job_start) begin
      load_state_q <= job_empty ? LOAD_IDLE : LOAD_WAIT;
      load_outer_block_q <= 24'd0;
      load_inner_block_q <= 24'd0;
      load_outer_bank_q <= 1'b0;
      load_inner_bank_q <= 1'b0;
      load_pass_q <= 2'd0;
      load_slot_q <= 2'd0;
      load_outer_base_q <= cfg_outer_base;
      load_inner_base_q <= cfg_inner_base;
      load_pass_start_q <= 9'd0;
    end else begin
      load_length_q <= issue_length;
      load_pass_last_q <= issue_pass_last;
      if (issue_column == 3'd0) begin
        load_row_q <= issue_row + 4'd1;
        load_column_q <= 3'd7;
        load_pos_q <= issue_pos + 9'd15;
      end else begin
        load_row_q <= issue_row;
        load_column_q <= issue_column - 3'd1;
        load_pos_q <= issue_pos - 9'd1;
      end
      if (!issue_last_cell) begin
        load_state_q <= LOAD_RUN;
      end else if (!pass_is_last) begin
        load_state_q <= LOAD_WAIT;
        load_pass_q <= load_pass_q + 2'd1;
        load_pass_start_q <= load_pass_start_q + 9'(CELLS);
      end else if (pair_is_last) begin
        load_state_q <= LOAD_IDLE;
      end else begin
        load_state_q <= LOAD_WAIT;
        load_pass_q <= 2'd0;
        load_pass_start_q <= 9'd0;
        load_slot_q <= load_slot_q + 2'd1;
        load_inner_bank_q <= ~load_inner_bank_q;
        if (inner_is_last) begin
          load_inner_block_q <= 24'd0;
          load_outer_block_q <= load_outer_block_q + 24'd1;
          load_outer_bank_q <= ~load_outer_bank_q;
          load_outer_base_q <= load_outer_base_q + 32'd256;
          load_inner_base_q <= cfg_inner_base;
        end else begin
          load_inner_block_q <= load_inner_block_q + 24'd1;
          load_inner_base_q <= load_inner_base_q + 32'd256;
        end
      end
    end
  end

  // outer read issue and the address sampled last
  logic       outer_read_q;
  logic       outer_load_q;
  logic       outer_bank_q;
  logic [3:0] outer_row_q;
  logic [7:0] outer_addr_q;
  logic       outer_release_q;
  logic       outer_read1_q;
  logic       outer_load1_q;
  logic       outer_bank1_q;
  logic [3:0] outer_row1_q;
  logic [7:0] outer_addr1_q;
  logic       outer_release1_q;
  logic       outer_clk;

  tja_clock_gate #(.DRIVE(2)) u_outer_gate (
    .clk         (clk),
    .enable      (~stall | job_start | rst),
    .test_enable (scan_en),
    .gated_clk   (outer_clk)
  );

  always_ff @(posedge outer_clk) begin
    outer_addr_q <= issue_pos[7:0];
    outer_bank_q <= load_outer_bank_q;
    outer_row_q <= issue_row;
    outer_addr1_q <= outer_addr_q;
    outer_bank1_q <= outer_bank_q;
    outer_row1_q <= outer_row_q;
    if (rst || job_start) begin
      outer_read_q <= 1'b0;
      outer_load_q <= 1'b0;
      outer_release_q <= 1'b0;
      outer_read1_q <= 1'b0;
      outer_load1_q <= 1'b0;
      outer_release1_q <= 1'b0;
    end else begin
      outer_read_q <= load_issue & (issue_pos < issue_length);
      outer_load_q <= load_issue;
      outer_release_q <= load_issue & issue_last_cell & pass_is_last & inner_is_last;
      outer_read1_q <= outer_read_q;
      outer_load1_q <= outer_load_q;
      outer_release1_q <= outer_release_q;
    end
  end

  // hand the loaded pass to the streamer
  logic stream_start;
  logic next_clk;

  tja_clock_gate #(.DRIVE(1)) u_next_gate (
    .clk         (clk),
    .enable      ((~stall & load_issue & issue_last_cell) | rst),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_inner_bank_q <= load_inner_bank_q;
    next_slot_q <= load_slot_q;
    next_pass_q <= load_pass_q;
    next_pass_last_q <= pass_is_last;
    next_job_last_q <= pass_is_last & pair_is_last;
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      shadow_full_q <= 1'b0;
    end else if (!stall) begin
      if (load_issue && issue_last_cell) begin
        shadow_full_q <= 1'b1;
      end else if (stream_start) begin
        shadow_full_q <= 1'b0;
      end
    end
  end

  // slot allocation at the first pass of a block pair
  logic alloc_clk;

  tja_clock_gate #(.DRIVE(4)) u_alloc_gate (
    .clk         (clk),
    .enable      ((~stall & load_start) | rst),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_slot <= load_slot_q;
    alloc_outer_base <= load_outer_base_q;
    alloc_inner_base <= load_inner_base_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= ~stall & load_start & (load_pass_q == 2'd0);
    end
  end

  // --------------------------------------------------------------------
  // streamer

  typedef enum logic [2:0] {
    STREAM_IDLE,
    STREAM_KEYS,
    STREAM_BLOCK_END,
    STREAM_JOB_END,
    STREAM_DONE
  } stream_state_t;

  stream_state_t stream_state_q;
  logic          stream_bank_q;
  logic [1:0]    stream_slot_q;
  logic [1:0]    stream_pass_q;
  logic          stream_pass_last_q;
  logic          stream_job_last_q;
  logic [8:0]    stream_last_q;
  logic [8:0]    stream_pos_q;
  logic [3:0]    gap_q;

  logic [8:0]    inner_length;
  logic          key_issue;
  logic          last_key;
  logic          marker_block;
  logic          marker_job;
  logic          pass_last;
  logic          issue_bank;
  logic [1:0]    issue_slot;
  logic [1:0]    issue_pass;
  logic [7:0]    issue_key_pos;

  assign inner_length = bank_length[{1'b1, next_inner_bank_q}];

  // A pass starts eight idle slots after the last key of the one before, so
  // the last key has left column 7 when the swap reaches the cells.
  assign stream_start = (stream_state_q == STREAM_IDLE) & shadow_full_q & bank_full[{1'b1, next_inner_bank_q}]
                        & (gap_q == 4'd8);
  assign key_issue = stream_start | (stream_state_q == STREAM_KEYS);
  assign last_key = stream_start ? (inner_length <= 9'd1) : (stream_pos_q == stream_last_q);
  assign pass_last = stream_start ? next_pass_last_q : stream_pass_last_q;
  assign marker_block = stream_state_q == STREAM_BLOCK_END;
  assign marker_job = stream_state_q == STREAM_JOB_END;
  assign issue_bank = stream_start ? next_inner_bank_q : stream_bank_q;
  assign issue_slot = stream_start ? next_slot_q : stream_slot_q;
  assign issue_pass = stream_start ? next_pass_q : stream_pass_q;
  assign issue_key_pos = stream_start ? 8'd0 : stream_pos_q[7:0];

  logic stream_clk;

  tja_clock_gate #(.DRIVE(3)) u_stream_gate (
    .clk         (clk),
    .enable      (~stall | job_start | rst),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      stream_state_q <= STREAM_DONE;
      gap_q <= 4'd8;
    end else if (job_start) begin
      stream_state_q <= job_empty ? STREAM_JOB_END : STREAM_IDLE;
      gap_q <= 4'd8;
    end else begin
      if (key_issue) begin
        gap_q <= 4'd0;
      end else if (gap_q != 4'd8) begin
        gap_q <= gap_q + 4'd1;
      end
      if (stream_start) begin
        stream_bank_q <= next_inner_bank_q;
        stream_slot_q <= next_slot_q;
        stream_pass_q <= next_pass_q;
        stream_pass_last_q <= next_pass_last_q;
        stream_job_last_q <= next_job_last_q;
        stream_last_q <= inner_length - 9'd1;
        stream_pos_q <= 9'd1;
      end else if (stream_state_q == STREAM_KEYS) begin
        stream_pos_q <= stream_pos_q + 9'd1;
      end
      case (stream_state_q)
        STREAM_IDLE, STREAM_KEYS: begin
          if (key_issue && last_key) begin
            stream_state_q <= pass_last ? STREAM_BLOCK_END : STREAM_IDLE;
          end else if (key_issue) begin
            stream_state_q <= STREAM_KEYS;
          end
        end
        STREAM_BLOCK_END: begin
          stream_state_q <= stream_job_last_q ? STREAM_JOB_END : STREAM_IDLE;
        end
        STREAM_JOB_END: begin
          stream_state_q <= STREAM_DONE;
        end
        default: begin
          stream_state_q <= STREAM_DONE;
        end
      endcase
    end
  end

  // inner read issue and the address sampled last
  logic       key_read_q;
  logic       key_bank_q;
  logic [7:0] key_pos_q;
  logic [1:0] key_pass_q;
  logic [1:0] key_slot_q;
  logic       key_swap_q;
  logic       key_block_end_q;
  logic       key_job_end_q;
  logic       key_release_q;
  logic       key_read1_q;
  logic       key_bank1_q;
  logic [7:0] key_pos1_q;
  logic [1:0] key_pass1_q;
  logic [1:0] key_slot1_q;
  logic       key_swap1_q;
  logic       key_block_end1_q;
  logic       key_job_end1_q;
  logic       key_release1_q;
  logic       key_clk;

  tja_clock_gate #(.DRIVE(3)) u_key_gate (
    .clk         (clk),
    .enable      (~stall | job_start | rst),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_bank_q <= issue_bank;
    key_pos_q <= issue_key_pos;
    key_pass_q <= issue_pass;
    key_slot_q <= issue_slot;
    key_bank1_q <= key_bank_q;
    key_pos1_q <= key_pos_q;
    key_pass1_q <= key_pass_q;
    key_slot1_q <= key_slot_q;
    if (rst || job_start) begin
      key_read_q <= 1'b0;
      key_swap_q <= 1'b0;
      key_block_end_q <= 1'b0;
      key_job_end_q <= 1'b0;
      key_release_q <= 1'b0;
      key_read1_q <= 1'b0;
      key_swap1_q <= 1'b0;
      key_block_end1_q <= 1'b0;
      key_job_end1_q <= 1'b0;
      key_release1_q <= 1'b0;
    end else begin
      key_read_q <= key_issue & (stream_start ? (inner_length != 9'd0) : 1'b1);
      key_swap_q <= stream_start;
      key_block_end_q <= marker_block;
      key_job_end_q <= marker_job;
      key_release_q <= key_issue & last_key & pass_last;
      key_read1_q <= key_read_q;
      key_swap1_q <= key_swap_q;
      key_block_end1_q <= key_block_end_q;
      key_job_end1_q <= key_job_end_q;
      key_release1_q <= key_release_q;
    end
  end

  // bank pins: under a stall the banks see the address they sampled last
  always_comb begin
    if (stall) begin
      inner_read_addr = key_pos1_q;
      inner_read_enable = {key_read1_q & key_bank1_q, key_read1_q & ~key_bank1_q};
      outer_read_addr = outer_addr1_q;
      outer_read_enable = {outer_read1_q & outer_bank1_q, outer_read1_q & ~outer_bank1_q};
    end else begin
      inner_read_addr = key_pos_q;
      inner_read_enable = {key_read_q & key_bank_q, key_read_q & ~key_bank_q};
      outer_read_addr = outer_addr_q;
      outer_read_enable = {outer_read_q & outer_bank_q, outer_read_q & ~outer_bank_q};
    end
  end

  // A bank goes back to the ingress once its last word has left the stage
  // after the read, because until then a stall can still read it again.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_release <= 4'h0;
    end else begin
      bank_release[0] <= ~stall & outer_release1_q & ~outer_bank1_q;
      bank_release[1] <= ~stall & outer_release1_q & outer_bank1_q;
      bank_release[2] <= ~stall & key_release1_q & ~key_bank1_q;
      bank_release[3] <= ~stall & key_release1_q & key_bank1_q;
    end
  end

  // to the broadcast registers
  assign inner_read = key_read1_q;
  assign inner_bank = key_bank1_q;
  assign inner_pos = key_pos1_q;
  assign inner_pass = key_pass1_q;
  assign inner_slot = key_slot1_q;
  assign inner_swap = key_swap1_q;
  assign inner_block_end = key_block_end1_q;
  assign inner_job_end = key_job_end1_q;
  assign shadow_load = outer_load1_q;
  assign shadow_read = outer_read1_q;
  assign shadow_bank = outer_bank1_q;
  assign shadow_row = outer_row1_q;

endmodule
