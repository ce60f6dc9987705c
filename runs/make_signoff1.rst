make signoff from a clean checkout
==================================

A fresh clone of commit c1caa17, with an empty build folder, ran
``make signoff``: synthesis, the whole flow to GDS, the whole sign-off and
the project's own checks, in 20 minutes 43 seconds on eight cores.

::

    PASS  record       26 of 26 items passed
    SIGNOFF PASS pipal_tja: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure that runs/signoff.csv holds came back within its 2% band, and
the final DEF is byte for byte the one of run signoff1, so the layout
rebuilds exactly from the committed files. The GDS differs in its bytes
(it carries the time it was written). The project's checks gave the same
results as on run signoff1: floorplan, all 16 scan chains, no unknown
control output after reset on the RTL and the routed netlist, 239.3 ps of
insertion and 49.5 ps of skew at SS, 4.7% SLVT, and both fixed one-cycle
paths met with no exception.
