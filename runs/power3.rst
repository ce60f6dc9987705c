Attempt 3: the tree's leaves, in release 1.4's die (power3)
===========================================================

Attempt 2's tree drew 4.05 mW at the clock tree stage, 2.71 mW of it in
switching. The tree builder's log named what bounded its leaves: they aimed
at a slew of 37.5 ps at the registers, from the libraries' pace, and drove
30 pins at most. A scan flop's clock pin draws the same energy from 10 to
80 ps of slew (0.505 and 0.499 in the TT table of ``SDFHx1``), so a slower
leaf edge costs the flops nothing and lets each leaf buffer drive more of
them. Sign-off's bar on clock slew is 60 ps at TT.

We first tried fewer buffers by the two bounds that attempt 1 set, and both
gave more buffers, because the slew aim still split the leaves. Then the
slew aim itself was raised through ``set_max_transition -clock_path``. All
from attempt 2's placement, judged at the clock tree stage:

=======  ===============================================  ========  =======  ========  ========
variant  change from attempt 2                            buffers   leaves   tree mW   all mW
=======  ===============================================  ========  =======  ========  ========
2        (attempt 2: 30 pins within 40 um, 37.5 ps aim)   811       691      4.054     15.174
v2       45 x 60 um clusters (40 pins)                    951       --       4.428     15.499
v3       skew bound 60 ps, no BUFx12f                     1,006     --       4.159     15.335
v4       aim 57.8 ps (transition 75)                      660       535      3.859     15.072
v5       aim 73.2 ps (transition 95)                      670       561      3.800     14.968
v6       aim 57.8 ps, 45 pins within 50 um                515       390      3.776     15.005
v7       aim 73.2 ps, 45 pins within 50 um                489       412      3.622     14.780
=======  ===============================================  ========  =======  ========  ========

v7's settings went into flow/lowpower.tcl, together with release 1.4's die
(``die_outline``, see power2); the floorplan then starts at 64.67%, inside
the compact's band of 65% +- 1. This is release 1.5's layout, commit
d5a93d2, final DEF ``18f52de5...``:

==============================  ==================  ==================  ==================  ==================
part, mW                        release 1.3, tree   attempt 3, tree     attempt 3, routed   release 1.4,
                                stage (power0)      stage               (flow's parasitics) routed (power0)
==============================  ==================  ==================  ==================  ==================
clock tree buffers              5.729 (518)         3.675 (534)         3.573               5.552
clock gates                     0.634 (215)         0.435 (325)         0.430               0.614
flops                           8.754               7.963               7.951               8.716
other logic                     2.703               2.570               2.533               2.672
hold buffers                    0.083               0.078               0.089               0.092
all                             17.903              14.721              14.576              17.647
==============================  ==================  ==================  ==================  ==================

Sign-off's whole run lowpower1 reads 14.470 mW of standard cells over the
window, 18.0% under release 1.4's 17.647 mW, with a clock slew of 47.1 ps at
TT. The tree's insertion is 300.8 ps after repair at the tree stage and
281.6 ps on the routed layout (clock figures with sign-off's parasitics),
with skews of 28.5 and 29.2 ps.

Sizing, the fourth lever, was not tried: the goal was met with 0.53 mW in
hand, and the logic other than the tree and the flops is 2.5 mW, of which
sizing was expected to save 0.1 to 0.2 mW.
