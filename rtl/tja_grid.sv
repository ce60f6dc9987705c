// The comparison grid: GRID_ROWS rows of eight cells. An inner key enters
// column 0 of every row at once and moves one column east per cycle, and the
// match bits of the columns gather into one 8-bit vector per row that lands
// in the row output register. The key's metadata runs in a single delay line
// beside the rows and arrives at the row outputs with the vectors.
module tja_grid #(
  parameter int GRID_ROWS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [GRID_ROWS-1:0]       af_grid,
  input  logic [2:0]                 cfg_op,

  // inner key from the broadcast register
  input  logic [31:0]                key,
  input  logic                       key_valid,
  input  logic [7:0]                 key_pos,
  input  logic [1:0]                 key_pass,
  input  logic [1:0]                 key_slot,
  input  logic                       key_swap,
  input  logic                       key_block_end,
  input  logic                       key_job_end,

  // shadow bus
  input  logic [31:0]                shadow_key,
  input  logic                       shadow_valid,
  input  logic [GRID_ROWS-1:0]       shadow_row,

  // row output stage
  output logic [GRID_ROWS-1:0][7:0]  row_bits,
  output logic [GRID_ROWS-1:0]       row_nonzero,
  output logic                       end_valid,
  output logic [7:0]                 end_pos,
  output logic [1:0]                 end_pass,
  output logic [1:0]                 end_slot,
  output logic                       end_block_end,
  output logic                       end_job_end
);

  localparam int STAGES = 9;

  logic stall;

  assign stall = |af_grid;

  // operator decode
  logic op_lt_q;
  logic op_eq_q;
  logic op_gt_q;

  always_ff @(posedge clk) begin
    op_lt_q <= (cfg_op == 3'd1) | (cfg_op == 3'd2) | (cfg_op == 3'd3);
    op_eq_q <= (cfg_op == 3'd0) | (cfg_op == 3'd3) | (cfg_op == 3'd5);
    op_gt_q <= (cfg_op == 3'd1) | (cfg_op == 3'd4) | (cfg_op == 3'd5);
  end

  // metadata delay line
  logic       line_clk;
  logic [STAGES-1:0]      line_valid_q;
  logic [STAGES-1:0]      line_block_end_q;
  logic [STAGES-1:0]      line_job_end_q;
  logic [STAGES-1:0][7:0] line_pos_q;
  logic [STAGES-1:0][1:0] line_pass_q;
  logic [STAGES-1:0][1:0] line_slot_q;

  tja_clock_gate #(.DRIVE(4)) u_line_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_pos_q <= {line_pos_q[STAGES-2:0], key_pos};
    line_pass_q <= {line_pass_q[STAGES-2:0], key_pass};
    line_slot_q <= {line_slot_q[STAGES-2:0], key_slot};
    if (rst) begin
      line_valid_q <= '0;
      line_block_end_q <= '0;
      line_job_end_q <= '0;
    end else begin
      line_valid_q <= {line_valid_q[STAGES-2:0], key_valid};
      line_block_end_q <= {line_block_end_q[STAGES-2:0], key_block_end};
      line_job_end_q <= {line_job_end_q[STAGES-2:0], key_job_end};
    end
  end

  assign end_valid = line_valid_q[STAGES-1];
  assign end_pos = line_pos_q[STAGES-1];
  assign end_pass = line_pass_q[STAGES-1];
  assign end_slot = line_slot_q[STAGES-1];
  assign end_block_end = line_block_end_q[STAGES-1];
  assign end_job_end = line_job_end_q[STAGES-1];

  // rows
  for (genvar r = 0; r < GRID_ROWS; r++) begin : g_row
    logic pipe_clk;
    logic shadow_clk;
    logic outer_clk;

    tja_clock_gate #(.DRIVE(4)) u_pipe_gate (
      .clk         (clk),
      .enable      (~stall | rst),
      .test_enable (scan_en),
      .gated_clk   (pipe_clk)
    );

    tja_clock_gate #(.DRIVE(4)) u_shadow_gate (
      .clk         (clk),
      .enable      ((shadow_row[r] & ~stall) | rst),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    tja_clock_gate #(.DRIVE(4)) u_outer_gate (
      .clk         (clk),
      .enable      ((key_swap & ~stall) | rst),
      .test_enable (scan_en),
      .gated_clk   (outer_clk)
    );

    // the chains end after column 7, which drives nothing east
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0][31:0] inner_chain;
    logic [8:0][31:0] shadow_chain;
    logic [8:0]       shadow_valid_chain;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]       match;

    assign inner_chain[0] = key;
    assign shadow_chain[0] = shadow_key;
    assign shadow_valid_chain[0] = shadow_valid;

    for (genvar c = 0; c < 8; c++) begin : g_column
      tja_cell u_cell (
        .clk_pipe        (pipe_clk),
        .clk_shadow      (shadow_clk),
        .clk_outer       (outer_clk),
        .rst             (rst),
        .op_lt           (op_lt_q),
        .op_eq           (op_eq_q),
        .op_gt           (op_gt_q),
        .inner_in        (inner_chain[c]),
        .inner_q         (inner_chain[c+1]),
        .shadow_in       (shadow_chain[c]),
        .shadow_valid_in (shadow_valid_chain[c]),
        .shadow_q        (shadow_chain[c+1]),
        .shadow_valid_q  (shadow_valid_chain[c+1]),
        .match           (match[c])
      );
    end

    // The vector grows by one bit per column: the register at column c holds
    // the bits of columns 0 .. c-1 for the key that column c compares.
    logic [27:0] vector_q;
    logic [7:0]  row_bits_q;
    logic        row_nonzero_q;

    for (genvar c = 1; c < 8; c++) begin : g_vector
      localparam int OFFSET = c * (c - 1) / 2;
      if (c == 1) begin : g_first
        always_ff @(posedge pipe_clk) begin
          vector_q[0] <= match[0];
        end
      end else begin : g_next
        localparam int PREVIOUS = (c - 1) * (c - 2) / 2;
        always_ff @(posedge pipe_clk) begin
          vector_q[OFFSET +: c] <= {match[c-1], vector_q[PREVIOUS +: c-1]};
        end
      end
    end

    always_ff @(posedge pipe_clk) begin
      row_bits_q <= {match[7], vector_q[21 +: 7]};
      row_nonzero_q <= match[7] | (|vector_q[21 +: 7]);
    end

    assign row_bits[r] = row_bits_q;
    assign row_nonzero[r] = row_nonzero_q;
  end

endmodule
