Ring clock period fault on release 1.0
======================================

Release 1.0 stretches the core's reset flag by 31 core cycles, so a
four-cycle core reset keeps the flag high for at least 28.3 ns. The ring must
still see the flag when the cleared snapshot toggle reaches it, two ring
periods later at most, or it copies the counters that the reset has just
cleared. That bounds the ``ring_clk`` period at 13.7 ns (*Pipal-TJA
interface*, section Resets). Release 1.1 must work up to 40 ns, so the fault was
first shown on the 1.0 RTL, then fixed with a 127-cycle stretch
(bound 53.7 ns), and the same cases ran again.

The study is ``make ring-period-fault``, run on commit 63cd143 with the
patched copy of the sources made from ``eco/ring_period_revision.patch``. It
runs the bench on the project's simulator with the checkers bound in, one run
at a time, and fails unless every run comes out as listed below. Each run
that must fail names the line it must fail with.

1.0 bench on the 1.0 RTL
------------------------

The unchanged 1.0 bench fails at 40 ns, but not on the fault:

::

    PASS test=core_reset,ring_period_ns=40 fails as expected: BENCH FAIL core_reset:
         short core reset 0: no waiting beat with in_tready high at 0.000 ns after a
         ring_clk edge (core cycle 41452, 34529516)

At 40 ns the ring frames before each short reset take about 2,000 core cycles,
and the held job had taken all its beats by then, so the bench never found a
moment to place the reset. The 1.0 bench also checked only ``PAIR_COUNT``
after a short reset. The patched bench grows the held job and the watchdog
with the ring period, checks all three counter copies before the status, can
run one placement alone (``+reset_placement=K``) and checks the revision byte
that ``+revision`` names (``8'h02`` unless told otherwise).

1.1 bench on the 1.0 RTL
------------------------

With ``+revision=1`` the patched bench runs on the 1.0 RTL and fails where
the fault shows:

::

    PASS test=core_reset,revision=1,ring_period_ns=40 fails as expected: BENCH FAIL core_reset:
         counter copies lost after short core reset 0: PAIR_COUNT 0, CYCLE_COUNT 0,
         STALL_COUNT 0; before it 2356, 2194, 0
    PASS test=core_reset,revision=1,ring_period_ns=16,reset_placement=0 fails as expected:
         BENCH FAIL core_reset: counter copies lost after short core reset 0: ...
    PASS test=core_reset,revision=1,ring_period_ns=16,reset_placement=1 BENCH PASS

=========  ==========================  ======================================
period     placement (reset after a    result on the 1.0 RTL
           ``ring_clk`` rising edge)
=========  ==========================  ======================================
40 ns      each of 0 to 7              counter copies lost, all three read 0
16 ns      0 (0.50 ns)                 counter copies lost
16 ns      1 to 6 (2.5 to 12.5 ns)     pass
16 ns      7 (14.52 ns)                counter copies lost
=========  ==========================  ======================================

At 16 ns the flag spans two ring edges unless the reset falls just before or
just after an edge, which is where placements 0 and 7 lie. At 40 ns the flag
is shorter than one ring period, so every placement loses the copies. A
scratch build of the same bench in Verilator gave the same set at 16 and
40 ns.

1.1 bench on the 1.1 RTL
------------------------

Every run passes: ``core_reset`` at 4, 12, 16 and 40 ns, and at 16 ns for
each placement alone. The patched bench's twelve runs, with ``core_reset`` at
4, 12, 16 and 40 ns among them, also pass on the patched RTL in sign-off's
bench and on both the patched synthesis netlist and the ECO's routed netlist
in its gate simulation (run eco1).

``make ring-period-fault-fail`` expects a loss from the 1.1 RTL at 16 ns
placement 0, which passes, and the study then fails with
``FAIL test=core_reset,ring_period_ns=16,reset_placement=0 passed, expected
to fail with /counter copies lost/``.

Not checked: periods other than 4, 12, 16 and 40 ns, and resets longer than
four cycles at slow periods beyond the first long reset of ``core_reset``.
