First placement, eight rows
===========================

The first netlist (eight rows, 40,352 cells) was taken through floorplan,
power grid, scan swap, global placement, scan stitching, repair and detailed
placement to judge the floorplan and the timing before the clock tree.

The floorplan came out at 168.9 x 105.6 um of core, 54.1% utilization, with
the key banks stacked two high on the west edge. 14,113 flops were swapped
to scan flops and stitched into fifteen chains of 914 or 915 flops on
``core_clk`` and one of 392 on ``ring_clk``; the ``scan_en`` tree took 709
buffers.

Timing at SS with ideal clocks, the 5% derates and the uncertainties::

    worst slack  +36.7 ps   u_merge.cur_q[8] -> u_fifo[7].u_row.array_count_q[4]
    next         +45.6 ps   u_grid.g_row[4].g_column[4].u_cell.inner_q[4] -> u_grid.g_row[4].vector_q[14]
    key broadcast  +558.7 ps over 263 endpoints, no exception
    stall enables  +300.0 ps over 171 clock-gate enables, no exception

The target at placement was -42 ps or better, so no RTL change was called
for. The merge loop and the cell comparator chain are the paths to watch.
The placer spread some grid cells into the ingress channel, which did not
cost timing. What was not judged here: hold, clock skew and IR drop.
