First layout to GDS, nine rows
==============================

With ``GRID_ROWS`` at 9 the whole chain ran to GDS: clock tree, global and
detailed routing, fill, final netlist and parasitics, and the GDS merge. Then
``signoff --only slack,electrical`` judged it.

The first sign-off runs found 23 ports without a buffer (the ``in_tkeep``
bus, ``in_tuser``, ``in_tvalid``, both resets and others) and 20 pins of the
``scan_en`` tree over the slew limit (0.341 against 0.32 ns). The router's
timer skips that tree because ``scan_en`` is held at 0 in the functional
mode. The clock-tree stage now buffers the ports and fails if a switching
port still reaches logic directly, and the routing stage frees ``scan_en``
for slew repair. Repair at global route had given setup slack away for area
(22 ps down to 8 ps) until it got a 20 ps setup margin.

=============================  =============  ==============
item                           first run      after the fix
=============================  =============  ==============
port buffers                   23 ports fail  pass
``scan_en`` slew               20 pins over   0 over
setup slack, SS                +8 ps          +37.1 ps
hold slack, FF                 --             +5.8 ps
global-route overflow          0              0
router violations              0              0
=============================  =============  ==============

The tree measured 221 ps of insertion and 17.6 ps of skew at SS over 15,082
register and macro clock pins, with all 473 clock buffers SLVT (2.8% of the
cells). The macros stay on the register tree; hanging them on the nearest
leaf after the tree made them up to 93 ps late. About 4,100 hold buffers went
in, mostly on short scan hops.
