First whole sign-off
====================

The first whole run of ``signoff run signoff/pipal_tja.toml`` (both modes,
SS, TT and FF) on the nine-row layout of commit 35a851d. It took 13 minutes
on eight cores. 25 checks passed, and four failed: crossings, ir, drc and
record. The excerpt of its report is in runs/full1_report.txt.

Crossings
---------

All 302 crossings were unlisted, because the configuration had no
``[[crossing]]`` entry yet. The run's draft showed eight single-bit
synchronised signals, the two reset pins, and the configuration and counter
buses. They are now listed: synchronisers for the handshake, status and
snapshot bits, qualified captures for the configuration (enabled from the
synchronised start request) and the counters (enabled from the synchronised
snapshot toggle), and a reset entry per pin. ``--only crossings`` then passed
7 of 7 items.

IR drop and DRC
---------------

::

    FAIL  ir     drop/VDD: 5.7486 % (at most 3), 40.2 mV at u_pairbuf.u_high (173.372, 93.12)
                 drop/VSS: 5.812 % (at most 3), 40.7 mV at u_pairbuf.u_low (173.372, 55.104)
    FAIL  drc    rule/M6.W.2: 159 of 'Max. vertical width of M6 : 640nm'

Power on the workload was 62.4 mW, of which 46.6 mW is in the macros
(their Liberty plus the 3 and 4 mW that the specification adds), so the
worst drop sits at the pair buffer, whose current enters through the M5
straps over its M4 pins. The DRC markers are the M6 pads of the via stacks
that join the M5 straps to M8, which are 1.536 um tall. Both belong to the
power grid, which is being redesigned.

Record
------

``runs/signoff.csv`` did not exist. It is written by a run with
``--record`` on the layout that is handed off.

What passed
-----------

Setup +37.1 ps (func, SS) and +567 ps (shift, SS), hold +5.8 ps (FF), clock
latency 196 ps mean and skew 17 ps by sign-off's own count, electrical 13
of 13, equivalence and RTL comparison of the routed netlist, gate-level
simulation of all twelve runs from random and all-ones starts, LVS, routing
with no violation, and 29 of 30 mutants. Not judged: antennas (the kit has
no rules), levels, frozen and faults (none listed).
