Attempt 1: the clock tree (power1)
==================================

The first lever is the tree, which drew 5.55 mW of release 1.4's 17.65 mW
(power0), 3.20 mW of it in the 186 buffers above the clock gates. The tree
was built again on release 1.3's placement (release 1.4's, but for the ECO's
nine spares) with the settings of flow/lowpower.tcl at commit c499ff0:

- LVT buffers BUFx4, BUFx6f, BUFx8 and BUFx12f with a BUFx12f root, in place
  of SLVT BUFx4 to BUFx16f. A BUFx12f has an input of 2.44 fF and a BUFx8
  0.88 fF, and a smaller cell switches less of its own; LVT is about 10%
  less internal energy than SLVT for the same cell.
- No DC clock gates (``*ICG*DC*`` barred). Repair had made 186 of release
  1.4's 215 gates DC gates, whose 5.94 fF clock pins the tree drives in
  every cycle, against 2.19 fF for any gate without DC.
- Sink clusters of up to 30 pins within 40 um, and a skew bound of 40 ps, half
  the limit, in place of 20 ps.

The clock tree stage (flow/cts.tcl) ran in build/lowpower/attempt1 from release 1.3's
``3_place.odb``, then the route, hold ECO and finish stages, and the power
report at both stages on the workload of release 1.1's copy (release 1.3's
netlist carries ``REVISION`` ``8'h02``, which release 1.4's bench refuses):

==============================  ==================  ==================  ==================
part, mW                        release 1.3, tree   attempt 1, tree     attempt 1, routed
                                stage (power0)      stage               (flow's parasitics)
==============================  ==================  ==================  ==================
clock tree buffers              5.729 (518)         4.265 (819)         4.153
clock gates                     0.634 (215)         0.242 (215)         0.238
flops                           8.754               8.755               8.748
other logic                     2.703               2.713               2.690
hold buffers                    0.083               0.097               0.106
all                             17.903              16.072              15.935
==============================  ==================  ==================  ==================

The tree saves 1.83 mW at the tree stage, 69% of the 2.65 mW gap. It has
more buffers (819), but smaller ones: the internal power of the tree fell
from 2.39 to 1.37 mW and its switching from 3.31 to 2.90 mW, and the gates
without DC draw 0.24 mW where the DC gates drew 0.63 mW. The tree reached its
registers at 262.7 to 287.1 ps (skew 24.4 ps) after repair at the tree
stage, against 234.7 ps for release 1.4, and the routed layout met setup by
+39.3 ps at SS and hold by 14.4 ps at FF on the flow's extraction. The
flops are untouched: 4,792 of them are clocked in an average cycle, as in
release 1.4. Attempt 1 was not signed off; its tree settings went on into
attempt 2.
