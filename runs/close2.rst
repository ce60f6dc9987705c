Closing run: balanced tree, gate-grouped scan chains, 16 ps hold repair
=========================================================================

The layout of commit 43c221b was built with ``make gds`` and judged with
``signoff run signoff/pipal_tja.toml --record`` (both modes, SS, TT and FF,
14 minutes on eight cores). It ended in SIGNOFF PASS with 28 checks
passed and six not applicable (frozen, antennas, rebuilt views, levels,
faults, and the record, whose figures it wrote to runs/signoff.csv). The
lock check passed with the outline goal, and the goals check read a die of
20,477 um2 against 20,477.5. The project's scripts then ran on the same
layout with sign-off's parasitics (``CHECK_SPEF=build/signoff/close2/parasitics
make signoff-scripts``) and all passed. An excerpt of the sign-off log is kept
beside this record (close2_report.txt).

A trial of the same layout (run close1) passed the same way; its
figures are the same as close2's to the last digit.

What changed since signoff1
---------------------------

- The tree builder's skew bound went from 40 to 20 ps.
- The scan stitcher orders each half-strip by clock-gate group before
  height.
- Hold is repaired to 16 ps instead of 10.
- The bench gained ``test=merge_next`` and ``core_reset`` at a 12 ns ring
  period, and two pairs of short runs share an entry.
- The locked limits gained the outline goal.

The RTL, the constraints, the floorplan and the power grid are as they
were.

Clock skew
----------

Skew at SS was 49.5 ps on the layout of signoff1. ``make clock-trace`` on
that layout showed two things. The registers alone spanned 207.3 to
239.3 ps (32.0 ps). Every one of the latest was behind a clock gate, with a
leaf buffer, the gate and a buffer below it, where the free registers had
one leaf buffer. The eight SRAM clock pins were the earliest sinks (189.8 to
205.6 ps), each on a leaf buffer of its own that hung one level higher than
the register leaves.

The tree was already this way before routing. Right after the tree the
builder reported ``skew of 45.2 ps`` on placement estimates and, in
CTS-0911, that it had found "nothing to gain by skew on purpose", where the
balanced trees of earlier layouts reported keeping 35 to 38 ps back for
routing. The M7 straps play no part, since the builder estimates wires from
placement and sees no straps. The same placement built under the old grid
(without the M7 straps, M8 at 10.8 um) gave the same 45.2 ps, and commit
35a851d, built again, gave 13.5 ps with the same bound of 40 ps. At a bound
of 20 ps the builder keeps its reserve and balances the gated branches,
on the old placement (8.9 ps) and the new one (11.1 ps) alike.

Trunk wire by layer barely moved (M6 1,709 to 1,738 um, M7 1,227 to
1,366 um). The trace does not show where each trunk wire crosses a strap,
and it was not followed further, since the tree was unbalanced before any wire
was routed.

============================  ==============  ==============
figure (sign-off parasitics)  signoff1        close2
============================  ==============  ==============
core_clk latency SS, late     189.8 to 239.3  225.1 to 238.9
skew SS, all sinks            49.5 ps         13.9 ps
skew SS, registers only       32.0 ps         13.9 ps
SRAM clock pins SS            189.8 to 205.6  232.1 to 238.7
core_clk latency FF, late     126.2 to 158.4  145.7 to 156.7
skew FF, all sinks            32.1 ps         11.1 ps
clock buffers                 579             520
setup slack, func SS          +41.2 ps        +43.1 ps
hold slack, FF                +4.5 ps         +13.5 ps
hold slack, SS                +30.0 ps        +36.6 ps
placed cells                  49,972          48,594
cell area                     9,001 um2       8,923 um2
SLVT share                    4.7%            5.0%
============================  ==============  ==============

Hold at FF
----------

``make hold-endpoints`` loads FF alone with sign-off's FF parasitics and
sorts the worst hold endpoint of every path group by class. On the layout
of signoff1, 199 of the 200 worst were scan hops (QN straight to the next
flop's SI), from 4.5 ps, and one a port. The worst hop ran from a flop
whose clock arrived at 119.3 ps to one at 150.5 ps: the stitcher had
ordered the flops by height alone, so neighbours in a chain sat behind
different clock gates, and the derates on their unshared branches took the
margin. The stitcher now keeps each gate's flops together, so a hop shares
that gate's branch, and the repair aims at 16 ps.

==================  ======================  =======================
class               signoff1, worst         close2, worst (under
                                            20 ps)
==================  ======================  =======================
scan chain          +4.5 ps                 +13.5 ps (3,071)
macro               not among the 200       +14.1 ps (8)
register to         not among the 200       +15.6 ps (352)
register
port                +10.0 ps                +16.7 ps (28)
crossing            none                    none
==================  ======================  =======================

The ten worst at FF on close2, the same in func and in shift:

====  =========  ===========  ==================================================================
rank  slack      class        path
====  =========  ===========  ==================================================================
1     13.5 ps    scan chain   ``u_ingress.write_key[0]`` to ``u_ingress.write_key[2]/SI``
2     13.7 ps    scan chain   ``u_fifo[4].u_row.g_entry[14].word_q[10]`` to ``u_fifo[4].u_row.head1_q[26]/SI``
3     14.1 ps    macro        ``u_ingress.write_key[23]`` to ``u_outer0.u_macro/wd_in[23]``
4     14.2 ps    scan chain   ``u_merge.record_stamp_q[2]`` to ``u_fifo[4].u_row.head1_q[10]/SI``
5     14.7 ps    scan chain   ``u_grid.g_row[5].g_column[7].u_cell.shadow_q[24]`` to ``...g_column[4].u_cell.outer_q[0]/SI``
6     14.7 ps    scan chain   ``u_seq.load_length_q[4]`` to ``u_seq.load_length_q[6]/SI``
7     14.8 ps    scan chain   ``u_cdc.pair_count[2]`` to ``u_fifo[2].u_row.g_entry[12].word_q[26]/SI``
8     14.8 ps    scan chain   ``u_fifo[2].u_row.g_entry[12].word_q[19]`` to ``u_fifo[8].u_row.g_entry[10].word_q[25]/SI``
9     14.9 ps    scan chain   ``u_fifo[8].u_row.g_entry[1].word_q[7]`` to ``u_fifo[8].u_row.g_entry[3].word_q[20]/SI``
10    14.9 ps    scan chain   ``u_grid.g_row[7].g_column[5].u_cell.shadow_q[11]`` to ``...shadow_q[13]/SI``
====  =========  ===========  ==================================================================

Sign-off's own worst hold at FF is the first of these, +13.5 ps, and on
``ring_clk`` +16.5 ps (``ring_in_data[5]`` to ``u_ring.in_data[5]``). The
flow's own extraction reads the same layout 0.6 ps better (+14.1 ps).

Setup at SS
-----------

The five worst ``core_clk`` paths in func, from sign-off's report. The
levels count the cells between the launching flop and the capture pin.

==========  ======  ===========================================================
slack       levels  path
==========  ======  ===========================================================
+43.1 ps    19      ``u_grid.g_row[0].g_column[6].u_cell.inner_q[7]`` to ``u_grid.g_row[0].vector_q[27]``
+43.5 ps    10      ``out_tready`` (port) to ``u_egress.beat_allow``
+48.0 ps    20      ``u_grid.g_row[4].g_column[3].u_cell.inner_q[7]`` to ``u_grid.g_row[4].vector_q[9]``
+49.2 ps    18      ``u_grid.g_row[8].g_column[0].u_cell.inner_q[8]`` to ``u_grid.g_row[8].vector_q[0]``
+51.6 ps    15      ``u_grid.g_row[1].g_column[1].u_cell.outer_q[4]`` to ``u_grid.g_row[1].vector_q[2]``
==========  ======  ===========================================================

The worst is a cell's compare into its row's match vector, as before. One
of its 19 cells is a hold buffer (``hold5839``) that the repair put on a
short side branch of the same cone.

Fixed one-cycle paths
---------------------

Neither path has an exception: every setup check is captured one period
after launch and every hold on the launch edge.

=======================================  ==========  ==========  ==========  ==========
path                                     setup SS    hold SS     setup FF    hold FF
=======================================  ==========  ==========  ==========  ==========
key broadcast, 32 ``key_q`` to column 0  +478.0 ps   +88.4 ps    +658.9 ps   +30.1 ps
of 9 rows (288 endpoints)
almost-full flags to 191 gate enables,   +58.2 ps    +105.5 ps   +413.5 ps   +30.7 ps
158 register D pins and 36 SRAM pins
=======================================  ==========  ==========  ==========  ==========

The SRAM pins that the stall reaches are the address and chip enable of
each of the four key banks. The check searched them from the commit after
43c221b on, on this same layout; the numbers above are from that version.

Workload on the routed netlist
------------------------------

Sign-off's gate-level runs on the routed netlist passed all twelve bench
runs from three random start states and from all ones. ``test=workload``
printed ``pair_cycles 1055.9`` and ``test=egress_half`` printed
``stall_duty_pct 30.81``, ``lost_pairs 0`` and ``duplicate_pairs 0`` in
every one of them.

What this run does not cover
----------------------------

The SRAMs' timing and power rest on typical views and the specification's
estimates. The DRC deck drew 46 of the die's 228 windows. Eight more draws
on this layout are in run drc_seeds. Hold margin at a chip's flat timing
was not measured here.
