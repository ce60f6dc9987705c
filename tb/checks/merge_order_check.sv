// Order invariant of the merge, bound into every tja_merge
`timescale 1ns/1ps

module tja_merge_order_check #(
  parameter int GRID_ROWS = 8
) (
  input logic                     clk,
  input logic                     rst,
  input logic [8:0]               cur,
  input logic [2*GRID_ROWS-1:0]   group_any,
  input logic [2*GRID_ROWS-1:0]   before_one
);

  localparam int ROWS = GRID_ROWS;

  // The second-bit logic of the cur + 1 groups is read only when one of
  // them is the first pending group. Every stamp below the stamp counter has
  // entries and cur leaves a stamp only once its pairs are taken, so a
  // cur + 1 pair at the heads always stands behind a pair of cur, and a
  // fault in that logic cannot show. We check it in every run because the
  // one mutant that survives the sign-off draw sits there.
  logic [ROWS-1:0] next_first;

  assign next_first = group_any[2*ROWS-1:ROWS] & ~before_one[2*ROWS-1:ROWS];

  always @(posedge clk) begin
    if (!rst) begin
      next_group_never_first: assert (next_first == '0)
        else $error("merge order: a group of stamp cur + 1 is the first pending group (rows %b, cur %0d)",
                    next_first, cur);
    end
  end

endmodule

bind tja_merge tja_merge_order_check #(.GRID_ROWS(GRID_ROWS)) u_order_check (
  .clk        (clk),
  .rst        (rst),
  .cur        (cur_q),
  .group_any  (group_any),
  .before_one (before_one)
);
