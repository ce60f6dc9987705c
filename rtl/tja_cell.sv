// One grid cell: outer key with its shadow, the passing inner key and the comparator
module tja_cell (
  input  logic        clk_pipe,
  input  logic        clk_shadow,
  input  logic        clk_outer,
  input  logic        rst,
  input  logic        op_lt,
  input  logic        op_eq,
  input  logic        op_gt,

  input  logic [31:0] inner_in,
  output logic [31:0] inner_q,

  input  logic [31:0] shadow_in,
  input  logic        shadow_valid_in,
  output logic [31:0] shadow_q,
  output logic        shadow_valid_q,

  output logic        match
);

  logic [31:0] outer_q;
  logic        outer_valid_q;

  // inner key pipeline
  always_ff @(posedge clk_pipe) begin
    inner_q <= inner_in;
  end

  // shadow shift
  always_ff @(posedge clk_shadow) begin
    shadow_q <= shadow_in;
    if (rst) begin
      shadow_valid_q <= 1'b0;
    end else begin
      shadow_valid_q <= shadow_valid_in;
    end
  end

  // pass swap
  always_ff @(posedge clk_outer) begin
    outer_q <= shadow_q;
    if (rst) begin
      outer_valid_q <= 1'b0;
    end else begin
      outer_valid_q <= shadow_valid_q;
    end
  end

  // Keys arrive with the sign bit inverted for signed jobs, so one unsigned
  // comparator serves both orders.
  logic less;
  logic equal;

  assign less = outer_q < inner_q;
  assign equal = outer_q == inner_q;
  assign match = outer_valid_q & ((op_lt & less) | (op_eq & equal) | (op_gt & ~less & ~equal));

endmodule
