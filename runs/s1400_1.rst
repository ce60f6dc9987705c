Speed grade s1400_1: first layout at 714.285 ps
===============================================

The 1.4 GHz speed grade is release 1.1's design (rtl/ with the patch in eco/)
laid out anew at a core period of 714.285 ps, inside release 1.1's outline,
pins and M8 and M9 grid. This record covers its first implementation
attempt, from synthesis to GDS, and the size of the work that the attempt
faced. It was built with ``make s1400-gds`` from the files of commit
cd42654, with the thread count of each stage pinned by the make include,
and judged by a whole sign-off of ``signoff/pipal_tja_1400.toml`` on the
same layout (run s1400_signoff1, with ``--record``; a first whole run on it
had passed every check but the record, which had no row for the speed
grade yet). Before the whole runs, a run of the groups lock, design,
frozen, slack, electrical, clocks and sdc (run s1400_quick) gave the same
slacks, and the project's scripts read its parasitics. The final DEF is ``7916503c...`` and the GDS ``6221e9cf...``.

Size of the work
----------------

Every endpoint with less than +119 ps at 1.2 GHz, the difference of the two
periods, would fail at 714.285 ps if nothing else changed.
``scripts/timing_classes.tcl`` counted them on release 1.1's routed
database with the flow's own extraction (``build/eco/flow/final.spef``),
functional constraints at 833.333 ps, SS: 819 endpoints, worst +36.3 ps (the
flow's extraction; sign-off's reads +43.1 ps).

========================================  =========  ===========
class                                     endpoints  worst, ps
========================================  =========  ===========
row match vectors from the merge's        492        +71.5
``cur`` (``u_merge`` to ``u_fifo``)
row FIFO to row FIFO                      100        +82.9
grid compare into the row vectors         62         +36.3
ingress ``in_tlast`` to the block         50         +83.7
counters
merge to its pair selects                 33         +75.1
(``u_fifo`` to ``u_merge``)
configuration copy to the sequencer       23         +76.9
merge to merge                            21         +72.6
grid to grid (row flags)                  15         +56.5
``in_tvalid``, ``in_tkeep`` to ingress    11         +87.9
``u_seq`` to ``u_seq``                    3          +51.3
``out_tready`` into the egress beat       4          +43.1
logic
the stall flags to their D pins           2          +50.6
the reset stretch counter                 2          +69.9
``u_pairbuf`` to ``u_pairbuf``            1          +93.1
========================================  =========  ===========

The stall class counts the paths that start at the stall flag copies; two
of them had less than +119 ps. The fixed-path script reads all 385 of the
stall's endpoints (``make fixed-paths``).

Synthesis at the new period
---------------------------

The same script synthesized the patched RTL with the speed grade's
constraints (``SYNTH_SDC=constraints/func_1400.sdc``, whose core period
also sets the virtual clock of the port budgets): 45,675 cells and
15,468 registers against 44,434 and 15,468 at 833.333 ps (+2.8%), area
9,357.9 against 9,192.7 um2, and an estimate that misses 714 ps by 13 ps
(release 1.1's netlist met 833 ps by 8 ps on the same estimate). The
latest path of the estimate runs from ``in_tvalid`` into the ingress clock
gates.

Vt plan
-------

flow/speed_1400.tcl bars SLVT flops (``*DFF*_SL``, ``SDF*_SL``) in every
stage, so that the scan hops keep the hold that the chip is handed (design
review S1). Logic and clock buffers may take SLVT in every repair. The
clock buffers are SLVT as in release 1.0.

Stage by stage
--------------

=====================================  ==========  =======  ========  ===========
stage (timer, parasitics)              setup SS    hold SS  hold FF   SLVT cells
=====================================  ==========  =======  ========  ===========
placement, after repair (ideal         +12.2 ps    --       --        --
clocks, placement estimates)
clock tree, before repair              -19.0 ps    -33.3    -31.1     --
clock tree, after repair               +4.8 ps     +42.3    +16.0     3,142 (6.4%)
global route, before repair            +8.8 ps     +40.1    -0.3      --
global route, after repair             +22.2 ps    +42.3    +16.0     4,687 (9.4%)
final, flow's extraction               +29.0 ps    +42.6    +13.8     4,687 (9.4%)
sign-off (run s1400_signoff1)          +28.8 ps    +42.3    +13.2     --
=====================================  ==========  =======  ========  ===========

Global routing left no overflow (17.8% of the resources used, no layer
congested in either direction) and detailed routing no violation. The
layout picture (doc/layout.png, drawn by ``make s1400-picture``) shows the
floorplan of release 1.1: the key banks in two columns near the west
edge, the pair buffer at the east edge, and cells and wires over the rest
of the core with no empty region. The placed cell area grew from 10,718 um2 (macros
included) after placement to 11,080 um2 at the end.

First placed timing by class
----------------------------

``scripts/timing_classes.tcl`` on ``build/s1400/flow/3_place.odb`` with
``constraints/func_1400.sdc`` (ideal clocks, placement estimates): no
endpoint below 0 ps. Under +50 ps there were 111:

========================================  =========  ===========
class                                     endpoints  worst, ps
========================================  =========  ===========
grid compare into the row vectors         49         +18.0
ingress ``in_tlast`` to the block         19         +39.7
counters
merge to the row FIFOs                    15         +45.9
grid to grid (row flags)                  11         +25.3
merge to merge                            8          +30.2
row FIFO to merge                         4          +34.5
the stall flags to their D pins           2          +45.7
``u_pairbuf`` to ``u_pairbuf``            2          +12.2
row FIFO to row FIFO                      1          +48.2
``out_tready`` into the egress beat       0          --
logic
the reset stretch counter                 0          --
========================================  =========  ===========

Synthesis at the new period and the placement repair had closed every
class before the clock tree. After the tree, with the port budgets counted
from the registers' mean arrival, setup read -19.0 ps on placement
estimates, and the stage's setup and hold repair at both corners brought it
to +4.8 ps.

Paths read on the final layout
------------------------------

The same script on the final database with sign-off's parasitics of run
s1400_quick (the same layout), under +60 ps: 354 endpoints, worst +30.0 ps.

========================================  =========  ===========
class                                     endpoints  worst, ps
========================================  =========  ===========
``in_tdata`` to the ingress head          103        +30.0
registers
merge to the row FIFOs                    159        +47.0
grid compare into the row vectors         27         +31.6
row FIFO to row FIFO                      24         +47.9
merge to merge                            16         +47.5
``in_tvalid``, ``in_tkeep``, ``in_tlast``  15         +32.0
to ingress
``out_tready`` into the egress beat       4          +42.4
logic (``u_egress.beat_allow``)
``u_seq`` to ``u_seq``                    3          +50.0
grid to grid, row FIFO to merge           3          +53.6
the stall flags, the reset stretch        0          --
counter
========================================  =========  ===========

The worst path in sign-off's SS report (run s1400_signoff1) runs from
``in_tdata[107]`` to ``u_ingress.head_data_q[107]``: the port's 400 ps
budget from the mean clock arrival, three hold buffers (BUFx2, BUFx4,
BUFx4, 111 ps together) that the FF hold repair put behind the port
buffer against the input's minimum delay of 0, the port buffer and one
AO32 at the register, +28.8 ps. The ingress inputs are the class whose
margin the hold repair spends. The grid compare (+31.6 ps) is next.

The ``out_tready`` class, which the plan expected to need an RTL change,
came out at +42.4 ps (to ``u_egress.beat_allow``). Read beside release
1.1's path on its own extraction (+43.1 ps at 833.333 ps), the pin to the
register's D now takes 193.2 ps against 322.3 ps: one hold buffer instead of
two, a BUFx4f SLVT port buffer, and five logic cells after it instead of
seven, four of them SLVT (INV, AOI21, XOR2, AOI211, with one LVT full
adder), where release 1.1 had an OA21, INV, both outputs of a full adder,
AND2, INV and OA211 on LVT and RVT. No class was left failing after this
first attempt, so no further implementation attempt and no RTL change was
made.

SLVT
----

4,687 of 49,652 placed cells are SLVT (9.4%): 3,211 logic cells, 804
buffers and inverters of repair, and 672 clock-tree buffers and clock
gates; no flop. Release 1.1 had 2,441 (5.0%), 58 of them flops.
