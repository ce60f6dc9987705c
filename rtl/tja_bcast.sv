// Broadcast registers west of the grid: the inner key register key_q with its
// metadata, and the shadow bus that feeds column 0 of the row being loaded.
// Both take the bank word in the cycle after its read and invert the sign bit
// of signed jobs, so that the cells compare unsigned.
module tja_bcast #(
  parameter int GRID_ROWS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [GRID_ROWS-1:0] af_west,
  input  logic                 cfg_signed,

  // inner read, one cycle after the address
  input  logic                 inner_read,
  input  logic                 inner_bank,
  input  logic [7:0]           inner_pos,
  input  logic [1:0]           inner_pass,
  input  logic [1:0]           inner_slot,
  input  logic                 inner_swap,
  input  logic                 inner_block_end,
  input  logic                 inner_job_end,
  input  logic [31:0]          inner_data0,
  input  logic [31:0]          inner_data1,
  input  logic                 inner_filter0,
  input  logic                 inner_filter1,

  // outer read, one cycle after the address
  input  logic                 shadow_load,
  input  logic                 shadow_read,
  input  logic                 shadow_bank,
  input  logic [3:0]           shadow_row_index,
  input  logic [31:0]          outer_data0,
  input  logic [31:0]          outer_data1,

  output logic [31:0]          key_q,
  output logic                 key_valid_q,
  output logic [7:0]           key_pos_q,
  output logic [1:0]           key_pass_q,
  output logic [1:0]           key_slot_q,
  output logic                 key_swap_q,
  output logic                 key_block_end_q,
  output logic                 key_job_end_q,

  output logic [31:0]          shadow_key_q,
  output logic                 shadow_valid_q,
  output logic [GRID_ROWS-1:0] shadow_row_q
);

  logic stall;

  assign stall = |af_west;

  // inner key register
  logic [31:0] inner_word;
  logic        inner_filter;
  logic        key_clk;

  assign inner_word = inner_bank ? inner_data1 : inner_data0;
  assign inner_filter = inner_bank ? inner_filter1 : inner_filter0;

  tja_clock_gate #(.DRIVE(4)) u_key_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_q <= {inner_word[31] ^ cfg_signed, inner_word[30:0]};
    key_pos_q <= inner_pos;
    key_pass_q <= inner_pass;
    key_slot_q <= inner_slot;
    if (rst) begin
      key_valid_q <= 1'b0;
      key_swap_q <= 1'b0;
      key_block_end_q <= 1'b0;
      key_job_end_q <= 1'b0;
    end else begin
      key_valid_q <= inner_read & inner_filter;
      key_swap_q <= inner_swap;
      key_block_end_q <= inner_block_end;
      key_job_end_q <= inner_job_end;
    end
  end

  // shadow bus register
  logic [31:0] outer_word;
  logic        shadow_clk;

  assign outer_word = shadow_bank ? outer_data1 : outer_data0;

  tja_clock_gate #(.DRIVE(4)) u_shadow_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_key_q <= {outer_word[31] ^ cfg_signed, outer_word[30:0]};
    if (rst) begin
      shadow_valid_q <= 1'b0;
      shadow_row_q <= '0;
    end else begin
      shadow_valid_q <= shadow_read;
      for (int r = 0; r < GRID_ROWS; r++) begin
        shadow_row_q[r] <= shadow_load & (shadow_row_index == 4'(r));
      end
    end
  end

endmodule
