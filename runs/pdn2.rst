Power grid for the macros, and gated scan outputs
=================================================

Sign-off of the layout of run full1 failed the drop limit at the pair buffer
(5.75% on VDD, 5.81% on VSS against 3%) and the deck's rule M6.W.2. The
grid was redesigned from the current it carries, and ``signoff --only
power,ir,drc,slack,electrical,grid,routing,lvs,placement,structure,clocks,equiv``
ran on the new layout (run pdn_2), and the deck again with seeds 1 to 3. The same
layout also gates the scan outputs, so that none is unknown after reset in
func mode.

Where the current goes
----------------------

The workload draws 62.4 mW at TT, 0.7 V. The macros take 46.6 mW of it, their
Liberty power plus the 3 and 4 mW that the specification adds, so each pair
buffer macro (``fakeregfile_128x64``) draws 10.6 mW, or 15 mA, within a
footprint of 8.36 x 33.6 um, and each key bank 6.4 mW, or 9 mA. The logic
takes about 16 mW over 17,000 um2, about 1.3 uA/um2. The limit is 21 mV, and
the pair buffer sets it.

In the old grid the core M5 straps stop at the macro halo, and M6 reaches
M8 only through M5 to M8 via stacks beside it. A macro was therefore fed
sideways along the core M6 straps that cross it (0.288 um, 1.32 ohm/um). The
pair buffer stands flush with the east edge, so all of its 15 mA came from
the west, about 2.5 mA on each of its six M6 straps per net over the 2 um
halo and up to 8 um of macro. That is some 20 mV on M6 alone, and sign-off
read 40.7 mV. The stacks also left M6 pads as tall as the M8 straps are wide
(1.536 um against the 0.64 um of M6.W.2). Limiting the stacks to five via
rows cut the pads to 0.51 um, but the flow's own estimate rose from 5.4% to
6.2% (``reports/final_drop.txt``), because each stack then had fewer cuts.

The new grid
------------

Every strap layer now joins only its neighbours, so no layer carries a
landing pad, and M7 carries straps as well. The core straps from M6 up run
on over the macros, so a macro is fed from above, close to where it draws.

=====  ==========  ========  =========  ===================================
layer  direction   width um  pitch um   vias to the layer below, a crossing
=====  ==========  ========  =========  ===================================
M1     rails       0.018     0.54       none
M2     rails       0.018     0.54       V1 along the whole rail
M5     vertical    0.12      5.4        V2, V3 and V4 stack onto each rail
M6     horizontal  0.288     5.4        2 V5 bars
M7     vertical    0.288     5.4        4 V6 bars at 0.078 um
M8     horizontal  1.6       5.4        84 V7 cuts
M9     vertical    1.6       10.8       196 V8 cuts at 0.114 um
=====  ==========  ========  =========  ===================================

Pitches are those of one net, and the VDD and VSS straps of a layer stand
side by side. Over each macro the M5 straps are the macro grid (0.12 um at
2.16 um, on V4 onto its M4 pins), and the core M6 straps meet them with V5.
The M9 straps are the block's supply pins over their whole length.

With a 5.4 um pitch on M7 each macro, 8.36 um wide, has one or two straps of
each net across it (two over the pair buffer), and with M8 at the same pitch
no M7 segment is longer than 2.7 um to the next M8 strap. By hand the pair
buffer's path comes to about 12 mV per net:

==============================================  ==========
part of the path                                drop, mV
==============================================  ==========
V4 onto the M4 pins, 176 crossings              0.5
V5 from the macro M5 onto M6, 24 crossings      3.7
M6 to the nearest M7 strap, 2.7 um at most      2.2
V6, 12 crossings of 4 bars (2.05 ohm each)      2.6
M7 to the nearest M8 strap, 2.7 um at most      2.4
V7, M8, V8 and M9                               0.5
==============================================  ==========

Sign-off's solver spreads the current over more paths than this count and
reads 9.2 mV. The worst logic cell drops about 5 mV, next to the pair
buffer. M5 and M6 stay as they were, because the logic's share of the
drop is small and M5 and M6 carry much of the signal routing above M4.

Trials
------

Each trial ran the whole flow and then the layout tool's drop analysis with
the instance power of run full1 and sign-off's resistances (0.401 ohm a
square on M7 to M9, 8.2 ohm a V6 or V7 cut). This estimate read the old grid
about 1.17 times higher than sign-off did, and the chosen grid's VDD the
same (its VSS 0.93% against 0.73%).

=============================  ==================  ============  ==========
grid                           drop VDD / VSS, %   M7 resource   setup, SS
=============================  ==================  ============  ==========
old (run full1)                6.70 / 6.82         372,463       +28.5 ps
M7 at 10.8, M8 at 10.8         2.22 / 1.83         347,968       +37.0 ps
M7 at 10.8, M8 at 5.4          1.73 / 1.15         347,968       +31.3 ps
M7 at 5.4, M8 at 5.4 (chosen)  1.31 / 0.93         321,989       +34.5 ps
=============================  ==================  ============  ==========

The setup figures are the flow's own, on extracted parasitics. The finer M7
costs 7% of the M7 tracks, and M7 carries only 9% of its capacity in global
routing, so the grid chosen is the one with the most margin. The M8 straps cost
nothing, as only power uses M8.

Scan outputs
------------

Seven of the sixteen chains end on registers that are never reset, so their
scan outputs were unknown after reset, where the RTL ties them low. Each
scan output is now driven by an AND gate of the chain's last stage and
``scan_mode``, with a buffer behind it, both in the top row under the pin.
The port buffering of the clock-tree stage left the gate's output without a
buffer, and that stage requires one on every switching port, hence the
buffer. The scan-shift check now steps through the gate and requires its
other input to come from ``scan_mode``.

Results
-------

::

    PASS  ir     drop/VDD: 1.3073 % (at most 3), 9.15 mV at u_pairbuf.u_low (174.668, 54.672)
                 drop/VSS: 0.73171 % (at most 3), 5.12 mV at u_pairbuf.u_low (174.668, 54.288)
    PASS  drc    ran 258 rules; the deck ran on 46 of the die's 228 windows
    PASS  slack  36 of 36 items passed

======================================  ==============  ==============
item                                    run full1       run pdn_2
======================================  ==============  ==============
drop on VDD                             5.75%, 40.2 mV  1.31%, 9.15 mV
drop on VSS                             5.81%, 40.7 mV  0.73%, 5.12 mV
DRC markers outside the stock rules     159 (M6.W.2)    0
setup slack, func, SS                   +37.1 ps        +41.2 ps
hold slack, FF                          +5.8 ps         +4.5 ps
global-route overflow                   0               0
unknown scan outputs after reset        7 of 16         0 of 16
======================================  ==============  ==============

Grid, routing, LVS, placement, structure, clocks, electrical and equivalence
passed as well. The scan-shift check passed on all 16 chains, each gated by
``scan_mode``, and failed as intended on a copy with chain 3 broken and on
one with a gate's second input cut from ``scan_mode``.

The deck runs on a sample of the die's windows. Seeds 1 to 3 drew other
samples, and all were clean, but not every window has been checked. The
stock markers rose from 24,851 to about 43,000, most of them V7.M8.AUX.2 in
the new V7 arrays, a rule that sign-off leaves unjudged for every grid. The
power of the macros is the specification's estimate, so the margin to 3% is
only as good as those 3 and 4 mW.
