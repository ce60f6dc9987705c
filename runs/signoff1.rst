Whole sign-off on the final grid
================================

The layout of commit a9c8388, with the power grid of run pdn2, the gated
scan outputs and the die at 1.6, was built with ``make gds`` and judged with
``signoff run signoff/pipal_tja.toml --record`` (both modes, SS, TT and FF,
17 minutes on eight cores). It ended in SIGNOFF PASS with 28 checks passed
and five not applicable (frozen, antennas, rebuilt views, levels and faults
have nothing to judge in this block). The figures were written to
runs/signoff.csv. The project's own checks ran on the same layout
(``make signoff-scripts``) and all passed.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    SIGNOFF PASS pipal_tja: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ============  ============
figure                          full1         signoff1
==============================  ============  ============
setup slack, func SS            +37.1 ps      +41.2 ps
hold slack, FF                  +5.8 ps       +4.5 ps
IR drop VDD / VSS               5.75 / 5.81%  1.31 / 0.73%
DRC markers judged              159           0
clock latency (sign-off mean)   196 ps        206 ps
clock skew (sign-off)           17 ps         30 ps
die                             179.7 x       181.008 x
                                113.9 um      113.130 um
placed cells                    50,687        49,972
power on the workload           62.4 mW       62.4 mW
==============================  ============  ============

The project's scripts on the same layout:

=========================  ============================================
check                      result
=========================  ============================================
floorplan                  53.91% at floorplan, die 1.6000, pins and
                           macros by rule, 16 chains over 15,466 flops
scan shift                 all 16 chains shift the loaded pattern out
reset state                no unknown control output after reset, RTL
                           and routed netlist
clock figures              SS insertion 239.3 ps max, skew 49.5 ps;
                           FF 158.4 ps and 32.1 ps; SLVT 4.7%
fixed paths                key broadcast +446.4 ps, stall enables
                           +82.6 ps at SS, no exception on either
views                      LEF, SS and FF Liberty agree with the die
                           and the 357 ports
=========================  ============================================

The skew grew from 17.6 to 49.5 ps with the new grid, whose cause was
not traced (the tree builder's settings did not change). It stays inside
80 ps. What sign-off does not
check here: the SRAMs' own timing and power, which rest on typical views and
the specification's estimates, and the DRC deck's windows that the run did
not draw (it checks a sample of the die).
