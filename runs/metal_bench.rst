Release 1.4 bench: ANY on the RTL and on routed netlists (metal_bench)
======================================================================

Release 1.4 gives ``OPERATOR`` code 6 the meaning ANY (every outer key pairs
with every inner key that passes the filter) and reads ``REVISION`` 8'h03.
The twice-patched copy under build/metal/src (release 1.1's patch, then
eco/operator_any.patch) carries the RTL, the model and the bench. These runs
were made on 2026-12-22 from commit af0170c and its tools.

RTL, every run of the copy's design description
-----------------------------------------------

``make metal-bench-checks``: 12 of 12 runs BENCH PASS with the merge order
checker bound (workload, egress_half and any, operators and filter, partial
and late_outer, burst and two_row, merge_next and job_end, core_reset at the
default and 12, 16 and 40 ns ring periods, ring_reset, random).

The ANY job of ``+test=egress_half,any`` (256 outer keys against 256 inner
keys, egress ready half the time, 131 inner keys pass the filter) printed:

::

    any: 131 of 256 inner keys pass the filter, 33536 pairs
    FIGURE any_cycles 33882
    FIGURE any_stall_duty_pct 92.58
    FIGURE any_lost_pairs 0
    FIGURE any_duplicate_pairs 0

The same run's egress_half job: stall duty 30.81%, 0 lost, 0 duplicate.

The 1.4 bench on release 1.1's RTL
----------------------------------

``make any-fault-rtl`` runs the 1.4 bench on release 1.1's RTL (the RTL of
releases 1.1 and 1.3). With the default revision every run stops on the
``ID`` read; with ``+revision=2`` the bench accepts 8'h02 and the decode is
what fails:

=====================================  ============================================================
run on release 1.1's RTL               result
=====================================  ============================================================
merge_next,job_end                     ``BENCH FAIL merge_next,job_end: ID reads 544a0902``
egress_half,any, revision 2            ``33536 lost, 0 duplicate and 0 unexpected pairs, 1 wrong
                                       beats, and out_tlast on beat 0 of 16768``
operators,filter, revision 2           ``job 6 beat 0 of 624: got data xx...x keep 0000 last 1``
random, revision 2                     ``job 5 beat 0 of 323: got data xx...x keep 0000 last 1``
workload, revision 2                   BENCH PASS (no code 6 job)
=====================================  ============================================================

Each expected failure is matched by its message, so a run that failed for
another reason would fail the study. The second part of the target runs the
same five runs on the 1.4 RTL: 5 of 5 BENCH PASS. ``make any-fault-rtl-fail``
expects the no-pair failure of operators,filter from the 1.4 RTL, which
passes, and the study failed as it should (``FAIL test=operators,filter
passed, expected to fail``).

Mutants of the changed lines
----------------------------

``make any-mutants``: without a mutant every run passed; each of the 13 sed
scripts in tests/cases/any_mutant_*.sed changes one decode line of
tja_grid.sv or the ``ID`` line of tja_ring.sv, and all 13 were killed by a
BENCH FAIL:

=============================================  ================================================
mutants                                        killed by
=============================================  ================================================
code 6 dropped from the LT, EQ or GT           egress_half,any; operators,filter; random
term, or replaced there by code 2, 4 or
7 (9 mutants); ANY decoded from code 7
in all three terms (1 mutant)
``ID`` device code bit 0 flipped, or           all 12 runs (each reads ``ID`` first)
revision 8'h01 or 8'h02 (3 mutants)
=============================================  ================================================

Release 1.3's routed netlist in sign-off's gate simulation
----------------------------------------------------------

``make any-fault-1.3`` runs ``signoff run signoff/pipal_tja_metal.toml -D
flow=build/compact/flow -j 4 --only lock,design,gatesim`` (output in
build/signoff/metal_fault_1.3), so that the 1.4 bench and the twice-patched
synthesis netlist meet release 1.3's routed netlist (final DEF
``03b7dbd7...``). The run gave SIGNOFF FAIL, failed on gatesim: all 12 runs
passed on the synthesis netlist from the four starts, and all 12 failed on
release 1.3's routed netlist from every start with ``ID reads 544a0902``.
Each routed run was then repeated from the command line that sign-off left
beside its log, with ``+revision=2``: egress_half,any lost 33,536 pairs,
operators,filter and random ended their first code 6 job on beat 0, empty,
and the other nine runs passed. runs/metal_fault_1.3.txt holds the 43 lines
that tools/any_fault_gates.py printed.

Release 1.4's routed netlist passes the same gate simulation in its whole
sign-off run (runs/metal2.rst).
