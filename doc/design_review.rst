Design review
=============

The architecture plan was reviewed before any design work by reviewers who
had only the requirements and the plan, and a second set of cases was raised
later from the same two documents. Each row gives the failing case, its
severity, the fix now in *Pipal-TJA specification* and the testbench run
or flow step that shows it. A run is named by its plusargs, as the testbench
prints it. Where a run is not passing yet, the status column says so.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - A merge that pops one head per cycle turns an EQ join in which every
       inner key matches one cell in row 0 and one in row 1 into 512-cycle
       passes, about 2,048 cycles per block pair.
     - The merge takes the first two pending pairs over all heads, and up to
       two FIFOs pop in one cycle.
     - ``test=workload`` (``FIGURE pair_cycles``), ``test=two_row`` (also
       one- to three-bit vectors mixed in every row)
     - passes (1,055.9 and 1,056 cycles)
   * - R2
     - high
     - Tags of (pass, inner index) wrap at every block pair, so a late row
       sends a newer pair first and with the wrong OID base.
     - Stamps counted over matching inner keys, and an OID base table whose
       slots are released in order.
     - ``test=egress_half``, ``test=burst``
     - passes
   * - R3
     - high
     - A stall that drops the bank enable loses key ``a`` and reads ``a+1``
       twice.
     - During a stall the bank re-reads the address it sampled last, with its
       enable high; the macro models drive X on a read without enable.
     - ``test=egress_half`` (``FIGURE lost_pairs``, ``FIGURE duplicate_pairs``)
     - passes (0 lost, 0 duplicate)
   * - R4
     - serious
     - Shadows loaded from the current outer bank compare the old outer block
       under the new OID base at an outer block change.
     - Shadows load from the outer bank of the next pass's block pair, once
       that block is complete.
     - ``test=partial,late_outer``
     - passes
   * - R5
     - serious
     - Cells beyond a short outer block keep keys of the previous pass, and a
       44-key inner block gives a pass shorter than the shadow load.
     - Valid bits on outer and shadow keys; a pass ends only when it has
       drained and the next shadow load is complete.
     - ``test=partial,late_outer``
     - passes
   * - R6
     - serious
     - A clock-gated valid register holds ``out_tvalid`` through a core reset
       and the beat transfers during reset.
     - The domain's reset is ORed into every clock-gate enable. The job
       counters, which take no reset from release 1.6 on, are the one
       exception (D9).
     - ``test=core_reset``; the four-state simulation after reset
     - passes (RTL and routed netlist, after fix D4 below)
   * - R7
     - serious
     - A ring without flow control loses bytes of a frame at a node in reset,
       which then takes a data byte as a frame start.
     - Ready, first and last flags on the ring; a node leaving reset drops
       bytes up to a first byte.
     - ``test=ring_reset``
     - passes
   * - R8
     - medium
     - The FIFO depth was not tied to the throughput claim; a burst of 128
       keys with four pairs each stalls a 16-entry FIFO.
     - The specification states the burst bound that the 18-entry FIFOs
       cover (16 pairs above twice the run length).
     - ``test=workload`` inside the bound, ``test=burst`` beyond it
     - passes (1,779 stall cycles in the burst)
   * - R9
     - medium
     - A ring input delay of 2.2 ns left 0.12 ns for the wire between copies.
     - Ring inputs 3.4 ns outside, 0.48 ns inside.
     - sign-off port budgets in func mode
     - passes (run full1)
   * - R10
     - medium
     - Stacked banks block M1 to M4 along most of the west edge, so M4 pins
       there cannot be reached.
     - West and east signal pins on M6.
     - the floorplan check in CI; sign-off routing
     - passes (run full1)
   * - R11
     - medium
     - ICGx1 on a 32-bit register gives about 127 ps of clock slew, and LVT
       clock buffers give about 365 ps of insertion.
     - Clock gates sized for their load with leaf buffers, gated branches
       balanced by the tree builder, SLVT clock buffers.
     - sign-off clock slew; the insertion and skew script at SS
     - passes (222 ps, 17.5 ps, run full1)
   * - R12
     - low
     - Six or seven rows give five or six passes per block.
     - ``GRID_ROWS`` is 8, 9 or 10; the floorplan puts the banks in one row
       below about 92 um of core height.
     - the trial synthesis record in runs/; ``FIGURE pair_cycles``
     - passes

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - high
     - Block pairs without a match never free their OID base slot, so after
       four of them the job hangs.
     - A block pair end marker travels with the keys; its slot is released
       once ``cur`` reaches the stamp count at the marker, at once when the
       block pair had no match.
     - ``test=burst`` (block pairs without matches, and all four slots in
       use while egress is held)
     - passes
   * - S2
     - high
     - A merge that sees only FIFO heads sends row 1 stamp 6 before row 0
       stamp 6, and alternate three-bit and one-bit vectors in one row take
       384 cycles per pass.
     - Each FIFO shows its first two entries, and a row can pop two in one
       cycle.
     - ``test=two_row``
     - passes
   * - S3
     - high
     - The last beat of a job leaves before the job's end is known, so
       ``out_tlast`` is lost; a job without pairs sends nothing.
     - The newest full word is held until another pair arrives or the job
       ends; a job without pairs sends one beat with ``out_tkeep = 0``.
     - ``test=job_end``, ``test=partial,late_outer``
     - passes
   * - S4
     - high
     - Every node drops the first complete frame after reset, and a node
       reset in mid-frame makes the next node join two frames.
     - A first-byte flag on the ring; a first byte always starts a frame.
     - ``test=ring_reset``
     - passes
   * - S5
     - medium
     - Beats left over from an empty or aborted job enter the next job.
     - The DMA sends nothing for an empty relation and is reset with the core;
       ``in_tready`` stays low outside a job.
     - ``test=partial,late_outer`` (empty relation), ``test=core_reset``
     - passes

Parts no reviewer reached
-------------------------

The plan's review left these parts to the designers. Each is settled in the
specification and covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - part
     - where it is settled
     - covered by
   * - scan chain balance and shift timing
     - sixteen chains stitched by location, shift mode at 200 MHz
     - scan report of the flow; sign-off shift mode
   * - hold at FF into the macros
     - hold repair at the fast corner
     - sign-off hold at FF
   * - the merge's own pop loop timing
     - equality compares with ``cur`` and ``cur + 1``, heads in registers
     - timing report of the merge loop at placement
   * - the pair buffer's flush of an odd last pair
     - the last word is read with one pair and ``out_tkeep = 16'h00FF``
     - ``test=job_end``
   * - malformed streams and counter widths
     - lengths taken from ``in_tlast``, ``STREAM_ERROR``, 32-bit counters
     - ``test=random``
   * - start and status handshakes when one domain resets alone
     - four-phase start with the armed rule, snapshot toggle with settling
     - ``test=core_reset``, ``test=ring_reset``

Faults found during implementation
----------------------------------

These were found while the RTL, the testbench and the layout were written,
by reasoning or by the project's own checks, and are fixed or open as the
last column says. D8 is fixed in release 1.1, and release 1.0 keeps the
fault together with its 12 ns rule.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - D1
     - high
     - The slot release compared ``cur`` for equality with the record's
       stamp. Two block pairs of one match each end back to back; ``cur``
       steps past the second record's stamp by two while the first record
       leaves the queue, so the second never matches and the job hangs.
     - The record leaves once ``cur`` has reached or passed its stamp, read
       from the sign of the 9-bit difference.
     - found by reasoning; no run was seen to fail on the old rule, and
       ``test=burst`` and ``test=random`` run short block pairs with few
       matches
     - fixed
   * - D2
     - serious
     - A start pending at a job's end starts the next job at once and clears
       the counters while the ring is still copying them.
     - The ring's last-seen snapshot toggle is synchronised back, and a new
       job starts only once it matches.
     - ``test=job_end`` (``PAIR_COUNT`` of a job ended with the next queued)
     - passes
   * - D3
     - serious
     - A core reset of four core cycles is shorter than one ring cycle, so
       the ring can miss it.
     - The core stretches its reset flag by 127 core cycles before it
       crosses. That holds for ring periods up to 53.7 ns, and the ring
       period is limited to 40 ns (*Pipal-TJA interface*, section Resets).
       Release 1.0 stretched it by 31 core cycles, which held up to
       13.7 ns, and limited the period to 12 ns.
     - ``test=core_reset`` (four-cycle resets at eight phases against
       ``ring_clk``; it fails on a copy of the RTL without the stretch),
       ``+test=core_reset +ring_period_ns=12``, and at 16 and 40 ns in the
       1.1 bench (see D8); on release 1.0 a scratch run at 20 ns read
       ``PAIR_COUNT`` 0 after the first short reset
     - passes
   * - D4
     - serious
     - In the routed netlist each ``scan_out`` carries its chain's last flop.
       Seven chains end on flops without a reset, so in the functional mode
       those outputs are unknown after reset, where the RTL ties them low.
     - Each ``scan_out`` is driven by an AND of the chain's end and
       ``scan_mode``.
     - the reset-state check on the routed netlist (run signoff1: 0 unknown
       samples)
     - passes
   * - D5
     - medium
     - The stall also reaches 158 register D pins (the filter read and the
       bank address multiplexers), not only clock-gate enables, and the
       worst of them had 43.7 ps of setup slack at SS, against 240 ps to the
       enables.
     - None needed while it meets timing; the fixed-path report covers both
       kinds of endpoint.
     - the fixed-path report at SS and FF
     - passes
   * - D6
     - high
     - The power grid fed each macro sideways along the M6 straps that cross
       it, from outside its halo. At 62 mW of workload power, three
       quarters of it in the macros, the drop at the pair buffer was 5.8%
       against 3%, and the M5-to-M8 via stacks broke the M6 width rule.
     - M7 straps added, M8 at half the pitch, each strap layer joined only to
       its neighbours, and the straps from M6 up run on over the macros.
     - sign-off ``ir`` and ``drc`` (run pdn2: 1.31% and 0.73%, no marker)
     - passes
   * - D7
     - low
     - One mutant survives every run. It inverts an input of the second-bit
       logic of row 4's ``cur + 1`` group in the merge
       (``group_bits[g] & seen_one``). That logic is read only when a
       ``cur + 1`` group is the first pending group, and this never
       happens while every stamp below the stamp counter has entries, so
       the mutant changes no output.
     - None in the RTL. The bench checks bind the assertion
       ``next_group_never_first`` into every ``tja_merge``, and it stops
       the run if a ``cur + 1`` group is ever first.
     - the bench checks over all runs (``make bench-checks``; a copy of
       the RTL whose stamp counter also steps on keys without a match
       fires it, ``make bench-checks-fail``); ``test=merge_next`` holds
       row 4's ``cur + 1`` group in the mutant's state for 1,439 cycles,
       none of them first
     - passes; the mutant still survives
   * - D8
     - serious
     - A ring clock period beyond 12 ns, for example from a slow reference
       during bring-up. A four-cycle core reset with ``ring_clk`` at 16 ns
       (placements 0 and 7, 0.5 and 14.5 ns after a ``ring_clk`` edge) or
       at 40 ns (every placement, because the 28.3 ns flag is shorter than
       one ring period) on release 1.0
       leaves the ``PAIR_COUNT``, ``CYCLE_COUNT`` and ``STALL_COUNT``
       copies at 0.
     - The reset flag is stretched to 127 core cycles in release 1.1
       (bound 53.7 ns), and the ring period rule is 4 to 40 ns
       (*Pipal-TJA interface*, section Resets). ``ID`` reads revision
       ``8'h02``.
     - ``test=core_reset`` at 4, 12, 16 and 40 ns in the 1.1 bench, which
       also checks the ``CYCLE_COUNT`` and ``STALL_COUNT`` copies; the
       fault runs of ``make ring-period-fault`` (run ring_period), where
       the 1.1 bench fails on the 1.0 RTL as listed and passes on the 1.1
       RTL at every placement at 16 ns
     - fixed in release 1.1
   * - D9
     - serious
     - A core reset that starts within about two ring periods after a job
       end's snapshot toggle reaches the ring clears the core's counters
       before the ring sees the reset flag, and the ring copies the cleared
       values: ``PAIR_COUNT``, ``CYCLE_COUNT`` and ``STALL_COUNT`` read 0
       after the reset, at every ring period, in releases 1.0 to 1.5.
     - Only a start clears the counters; the core reset is out of their
       clear and of their clock-gate enables, so what the ring copies is a
       finished job's figures (release 1.6, ``REVISION`` ``8'h04``).
     - ``test=copy_reset``, chained after ``core_reset`` at 4, 16 and 40 ns
       in release 1.6's bench; ``make lowpower-copy-reset-1.5``, in which
       the same runs fail on release 1.5's RTL, at resets 5, 29 and 67 core
       cycles after the last beat
     - fixed in release 1.6

Closure of the signed-off layout
--------------------------------

These points were left weak or untraced by the first signed-off layout (run
signoff1) and were settled at their causes on the final layout, whose
whole sign-off is run close2.

.. list-table::
   :header-rows: 1
   :widths: 5 22 33 25 15

   * - id
     - point
     - cause and action
     - covered by
     - status
   * - C1
     - The outline fixed at the RTL freeze is a goal of the limits
       (die at most 20,477.5 um2).
     - The die stays 181.008 x 113.130 um (20,477 um2).
     - sign-off ``goals`` and ``lock`` (run close2)
     - passes
   * - C2
     - Clock skew rose from 17.6 to 49.5 ps at SS.
     - Not the M7 straps: the tree builder saw 45.2 ps right after the tree,
       on placement estimates, and the same placement under the old grid
       gave the same figure. At a bound of 40 ps the builder skipped its
       balancing pass, leaving the gated branches 30 ps behind the free
       ones and the macro pins 18 ps ahead. The bound is now 20 ps.
     - ``make clock-trace`` before and after (run close2): skew 13.9 ps
       at SS and 11.1 ps at FF on sign-off's parasitics
     - fixed
   * - C3
     - Hold at FF had 4.5 ps of margin.
     - All of the 200 worst hold endpoints were scan hops between flops
       behind different clock gates, where the derates on the unshared
       branches took the margin. The stitcher keeps each gate's flops
       together, and hold is repaired to 16 ps. The block hands over at
       least 10 ps at FF, on the one set of RC rules.
     - ``make hold-endpoints`` (run close2); fails below 10 ps, as
       seen with 8 ps more hold uncertainty
     - fixed
   * - C4
     - The DRC deck samples 46 of the 228 windows a run.
     - Eight more draws on the final layout, seeds 4 to 11, then eight
       more, seeds 12 to 19. Together with the default draw they covered
       186 of the 228 windows (first counted as 181, by a script that
       misplaced windows beside the SRAMs; run drc_recount).
     - ``signoff run --only drc --seed N`` (run drc_seeds)
     - passes
   * - C5
     - The surviving merge mutant was argued equivalent, not proved.
     - See D7. The assertion ``next_group_never_first`` is checked in every
       bench run, and ``test=merge_next`` is a directed attempt.
     - ``make bench-checks``, ``make bench-checks-fail``
     - the mutant still survives
   * - C6
     - The reset-flag stretch was simulated only at a 4 ns ring period.
     - See D3 and D8. The stretch covers 53.7 ns, and the documents allow
       40 ns (13.7 and 12 ns in release 1.0).
     - ``+test=core_reset +ring_period_ns=12``, and at 16 and 40 ns in
       the 1.1 bench
     - passes
   * - C7
     - The project's failing inputs lay among the testbench files, and two
       tool scripts gave ``GRID_ROWS`` defaults of 8 and 9.
     - The failing inputs are in tests/cases. The frozen size is held only
       by the top module's default, and the netlist built without the
       parameter is identical to the one built with 9.
     - ``make check-scripts-fail``, ``make synth``
     - fixed

Review of the 1.4 GHz speed grade
---------------------------------

These findings on the plan's section Speed grade at 1.4 GHz came before the
speed grade's layout was started. Each has its fix in *Pipal-TJA
specification*, section Speed grade at 1.4 GHz, or in the speed grade's
configuration, and the run that shows it. The layout is the speed grade's
first (runs/s1400_1.rst), judged by its whole sign-off (run
s1400_signoff1).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - serious
     - FF hold was not in the speed grade's table. Nine of release 1.1's ten
       worst FF hold endpoints are scan hops at 13.5 to 14.9 ps, and an SDFHx1
       launch flop moved to SLVT is 4 to 10 ps faster at FF, which would take
       a hop under the 10 ps that the block hands the chip.
     - The table holds the hand-over of 10 ps at FF in func and shift. The
       speed grade's settings bar SLVT flops in every stage (release 1.1 had
       58), and hold is repaired to 16 ps as before.
     - ``make hold-endpoints`` on the speed grade's layout with sign-off's
       FF parasitics: 13.2 ps in func and in shift, worst a key bank data
       pin, then scan hops from 13.6 ps; no SLVT flop among 4,687 SLVT cells
     - passes
   * - S2
     - serious
     - The outline and pins were held only by a ``[frozen]`` table in the
       project's own configuration, so a die of 170.0 x 120.4 um or a moved
       ``core_clk`` pin passed every locked limit.
     - The speed grade's locked limits carry the ``[frozen]`` table against
       release 1.1's final DEF (ports, pins, pin order, outline, M8, M9, V7,
       V8). The floorplan takes the die and every signal pin shape from that
       DEF, and scan stitching leaves the scan pins where they are.
     - sign-off ``frozen`` in the whole run (run s1400_signoff1): 8 of 8
       items
     - passes
   * - S3
     - minor
     - The plan named three failing classes, but every endpoint under
       +119 ps at 1.2 GHz fails at first, the reset stretch counter among
       them.
     - The work is sized from the count of release 1.1's SS endpoints under
       +119 ps, by class.
     - ``scripts/timing_classes.tcl``: 819 endpoints on release 1.1, by
       class, and the first placed timing at 714.285 ps, by class, with
       none failing (runs/s1400_1.rst)
     - passes
   * - S4
     - minor
     - ``out_tready`` into the egress beat logic needed 19% of its logic
       delay, more than an SLVT swap alone gives.
     - A registered ``out_tready`` with a two-entry skid buffer was named as
       the likely RTL change, to be made only if a placed report showed the
       class failing.
     - the class's placed and routed timing after the Vt plan: none under
       +50 ps at placement, +42.4 ps on the final layout (runs/s1400_1.rst);
       no RTL change was made and none was reviewed
     - passes
   * - S5
     - minor
     - The crossing and reset-pin bounds of one core period are in no limits
       file, so an SDC left at 833.333 ps would pass, and an SDC that rounds
       the period to 714.286 ps breaks the period limit.
     - The speed grade's SDC files write the core period once, as 714.285 ps,
       and derive the crossing and reset-pin bounds in both modes and the
       scan pins' fifth from it.
     - constraints/func_1400.sdc and shift_1400.sdc, read against the plan;
       sign-off ``sdc`` (run s1400_signoff1, 21 of 21 items)
     - passes

Review of the compact outline
-----------------------------

These findings on the plan's section Compact outline at 65% starting
utilization came before the compact derivative's layout was started. Each
has its fix in *Pipal-TJA specification*, section Compact outline at 65%
starting utilization, in the derivative's configuration or in its layout
settings, and the run that shows it. The layout is the derivative's second
(runs/compact1.rst), judged by its whole sign-off (run compact_signoff2).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - C1
     - major
     - The floorplan copied pins only together with a frozen die, and scan
       stitching moved the 32 scan pins to the chain ends. Without the
       frozen DEF the pin placer picks its own order, and release 1.1's last
       north scan pin lies past the compact die's 165.456 um width, so the
       locked ``pin_order`` item would fail at the first whole run.
     - The floorplan takes each pin's edge, layer and rank from release
       1.1's final DEF through the committed table flow/pins_1.1.csv
       (scripts/pin_table.py) and moves it in scale with its edge onto its
       layer's tracks; scan stitching leaves the scan pins where the
       floorplan put them.
     - sign-off ``frozen`` (``ports``, ``pin_order``; runs compact_signoff1
       and compact_signoff2, 2 of 2 items); the floorplan check's
       ``pin order`` item in CI on the compact's placement (357 pins), and
       its failure on two swapped west pins (``make
       compact-check-floorplan-fail``); ``make check-pin-table`` and its
       failure on a DEF with two pins swapped (``make
       check-pin-table-fail``)
     - passes
   * - C2
     - major
     - The inherited placement density of 0.62 lies below the compact's
       starting density in the free rows, so the placer raises it to the
       average and every bin starts full, with no room for tree, hold and
       repair buffers and spares; legalization then costs setup.
     - The compact's placement density is 0.72, derived from its own
       budget, and each scan flop keeps one free site on its right through
       global and legal placement, which the clock tree stage lets go.
     - the first placement record (runs/compact1.rst): the placer's target
       density of 0.72 against a least feasible density of 0.6717, timing by
       class (14 endpoints under +50 ps, worst +24.0 ps), the density map
       (90% of bins under 73.9%) and the congestion report (20.7% of the
       global routing resources, no overflow)
     - passes
   * - C3
     - medium
     - The locked limits held only a die area of 17,200 um2 and the pin
       order, so a 131 x 131 um square with release 1.1's pin order passed
       every locked limit.
     - The lock adds a goal on ``die_width_um / die_height_um`` between
       1.599 and 1.601.
     - sign-off ``goals`` (runs compact_signoff1 and compact_signoff2, 4 of 4
       items: ``die_aspect`` 1.6, ``die_area_um2`` 17,110, pair cycles
       1,055.9); the floorplan check's aspect item (1.6000)
     - passes
   * - C4
     - medium
     - Spare scan flops off the chains fail the scan-chain and scan-enable
       checks, a plain spare flop used by a metal-only fix leaves a working
       register off every chain, and spares with open outputs present when
       the stitcher runs are removed as dead logic.
     - Spare flops are ``SDFHx1`` on ``scan_en`` and the ungated
       ``core_clk`` net, made after global placement and before stitching,
       with no dont_touch; the chains take them. Spare gates are made after
       stitching, tied, with dont_touch.
     - ``make scan-shift`` on the routed netlist (16 chains, 15,558 flops,
       the 90 spare flops among them); the floorplan check's ``scan chains``
       and ``scan enable`` items; sign-off ``equiv`` and ``rtl``
       (equivalence to the synthesis and to the RTL with the spares in); the
       spare map (``make compact-spare-map-check``: 810 spare cells, 1.63%
       of the count, 1.05% of the area, every cell within 14.4 um of a
       cluster) and its failure on a DEF without one cluster (``make
       compact-spare-map-fail``)
     - passes
   * - C5
     - minor
     - The plan listed a 2-to-1 mux, which the kit lacks; gave the floorplan
       check's band as 65 to 66% where the script's outline gives 64.9% and
       the check allows one point either side; put the clock path's shrink at
       15 um instead of about 25 um; and gave release 1.2's 17.8% routing use
       as release 1.1's.
     - AO22 with an inverter in place of the mux; the band as the check has
       it; the figures corrected.
     - the plan's text; the floorplan check (64.89% against 65% +- 1)
     - passes

Parts that the compact's review did not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - part
     - where it is settled
     - covered by
   * - hold buffers in the denser ingress channel and at the SRAM inputs
     - hold repair to 16 ps on estimated wires at both corners, then the
       hold ECO stage on extracted wires for the ends under 14 ps; the
       first layout's worst end was a key bank's write data input at 10.3 ps
     - ``make hold-endpoints`` with sign-off's FF parasitics of run
       compact_signoff2 (runs/compact1.rst)
   * - the spare count against 2% of the cells
     - 45 clusters of 13 gates, 2 flops and their tie cells
     - the spare map's count and area items (810 cells, 1.63%; 95.1 um2,
       1.05%)
   * - how equivalence treats the spare registers
     - the spare flops are free registers whose outputs reach only scan
       inputs, which the check holds off with ``scan_en = 0``
     - sign-off ``equiv`` and ``rtl``; ``make equiv`` on the compact's routed
       netlist against the RTL (EQUIVALENT, registers not paired one to one)
   * - pin access on M1 and M2 at about 71%
     - placement density 0.72 with the flop padding; the free rows end at
       69.0%
     - sign-off ``routing`` and ``drc`` (runs compact_signoff1 and
       compact_signoff2), the router's 0 violations
   * - the SLVT share with the spares counted
     - spare gates are RVT; spare flops take the flops' RVT
     - ``make clock-figures`` (SLVT 6.1% with the spares among the placed
       cells)

Review of the metal-only ECO
----------------------------

These findings on the plan's section Metal-only ECO on the compact
derivative came before release 1.4's change list was written. The layout is
the ECO stage's second run on release 1.3's final database
(runs/metal1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - M1
     - critical
     - Every patch in eco/ applied in name order to release 1.1's copy
       would rebuild releases 1.1 to 1.3 with code 6 and ``ID`` ``8'h03``.
     - Release 1.1's copy takes ``ring_period_revision.patch`` alone, by
       name; release 1.4 has its own copy (``build/metal/src``) with both
       patches in a fixed order and its own synthesis.
     - ``make all`` after the change rebuilt releases 1.0 to 1.3 to the
       final DEFs ``fe81e2f6``, ``41ebe2f8``, ``7916503c``, ``03b7dbd7``
       (runs/metal2.rst); the 1.4 bench fails on release 1.1's RTL and, in
       sign-off's gate simulation, on release 1.3's routed netlist, and
       passes on release 1.4's (``make any-fault-rtl``, ``make
       any-fault-1.3``, runs/metal_bench.rst)
     - closed
   * - M2
     - critical
     - Driving ``_41640_`` from a spare would give it two drivers.
     - Move rows take the D pins of the four changed registers to new nets
       that spares drive; the old nets keep their drivers and other loads.
     - sign-off ``structure`` and ``equiv`` (run metal1); the change list
       check (``changes_existing_net_driver`` and ``changes_second_driver``
       fail) and the spare map check (``other pins`` fails on a moved
       non-spare pin)
     - closed
   * - M3
     - high
     - dont_touch on the spares and tie nets stops the ECO stage.
     - The stage clears dont_touch on the used spares and their clusters'
       tie nets, cuts and connects, and sets it again on the tie nets.
     - the ECO stage's report (runs/metal1.rst): 9 spares used, 21 nets
       touched, 0 router violations
     - closed
   * - M4
     - medium
     - A used spare's unnamed input left floating reads 0 in equivalence and
       simulation.
     - Only named pins are cut; every other input stays on its tie net.
     - the spare map check (``spare inputs``: 22 inputs of the used spares
       on driven nets), seen failing on a copy with
       ``spare_c5r3_nand2x1_1/B`` left without a net
     - closed
   * - M5
     - medium
     - "Spares used" is no sign-off figure, and a ``nets_rerouted`` bound
       equal to the touched nets fails on rerouted neighbours.
     - The spare map check counts used spares; the goal on
       ``nets_rerouted`` is the 21 touched nets plus 10.
     - the goals in the whole runs metal1 and metal2: ``nets_rerouted`` 21
       (at most 31) in metal2; the spare map check counts 9 used spares
     - closed
   * - M6
     - major
     - Found by the first ECO run's sign-off: ``ID`` bit 0 was ORed with
       (address is ``ID``) and a net that, outside ``execute``, selects the
       frame's data byte while it is collected. A write to ``ID`` with data
       bit 0 clear came back with it set (gate-level run ``merge_next,job_end``
       and the ``rtl`` check on ``u_ring.frame[16]``).
     - The term is gated by ``execute`` through one more spare NOR2
       (``spare_c5r4_nor2x1_0``).
     - sign-off ``gatesim``, ``rtl`` and ``equiv`` in runs metal1 and
       metal2 (runs/metal1.rst, runs/metal2.rst)
     - closed
   * - M7
     - low
     - Found while the ANY study was written: the bench drew a job's
       operator, sign order and key bases inside the arguments of one call,
       whose order of evaluation the language leaves to the simulator, so
       two simulators could draw different jobs from one seed.
     - Each draw is a statement of its own in the operator patch's bench.
     - the bench checks and run metal2 with the changed bench (12 of 12
       runs on the RTL and on both netlists)
     - closed

Review of the power recovery
----------------------------

These findings on the plan's section Power recovery on the metal-only
revision came before release 1.5's layout. The layout is the lowpower flow
with the power patch and the leaf settings of attempt 3
(runs/power3.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - P1
     - high
     - A goal on the whole run's average would credit gating in the set-up
       and idle parts of the run, and fall with any change that lengthens
       the run, with the join drawing as much as before.
     - The locked goal reads the standard cells' power over 2,000 to
       7,000 ns, inside the join. The RTL keeps release 1.4's registers and
       the workload its 10,353 core cycles.
     - the goal ``cell_power_mw`` in the whole run lowpower1; the workload's
       cycle count in the sign-off bench and in every power report's
       workload run (runs/power0.rst to runs/power3.rst); release 1.5's
       synthesis proved equal to release 1.4's RTL (``make
       lowpower-equiv-1.4``)
     - closed
   * - P2
     - serious
     - A power patch that thinned the workload's match vectors would lower
       the power with the bench, lock and goals passing.
     - Release 1.4's operator patch is locked. The power patch is applied
       with ``--rtl-only``, and the copy is refused for any hunk outside
       rtl/ or any change to the design description beyond added RTL files.
     - sign-off's lock check; ``make lowpower-patch-check-fail`` (the power
       patch with a bench hunk that drops two of the workload's equal cell
       values is refused and no copy is made), in CI
     - closed
   * - P3
     - serious
     - Synthesis ties the test enable of a clock gate that it converts, so in
       shift such a gate clocks its flops only when the shifted bits enable
       it, while the placement-stage power report still credits the saving.
     - The placement stage moves the test enable of every clock gate that is
       not on ``scan_en`` to it (108 gates, report
       ``clock_gate_test_enables.txt``). The scan check fails on any clock
       gate whose test enable is not driven from ``scan_en`` through buffers
       or pairs of inverters.
     - the scan shift simulation through all 16 chains of release 1.5's
       routed netlist; ``make scan-gate-enable`` on it (325 gates) and
       ``make scan-gate-enable-fail`` (one gate's test enable tied low), in
       CI on the placed netlist; the check fails on the synthesis netlist,
       whose 108 converted gates sit on a tie cell
     - closed
   * - P4
     - medium
     - A slower tree moves the clock latency, so a chip balanced for release
       1.4 would lose ingress and egress hold margin at FF.
     - Release 1.5 drops into release 1.4's place, and the chip balances
       its clock against release 1.5's own timing models; the integration
       notes give the latency at SS and FF beside release 1.4's.
     - the clock trace of release 1.5 and its views, and those of release
       1.6's new layout (``make views RELEASE=1.6``); *Integration*,
       section Power recovery
     - closed
   * - P5
     - low
     - Vt counted as a lever of its own would give at most about 0.3 mW and
       still count as one of the three attempts.
     - Vt goes with buffer size. Every attempt covers a material part of
       the 2.65 mW gap by the breakdown.
     - the attempts' records: the tree (1.8 mW at the clock tree stage),
       clock gates (0.9 mW) and the leaves (0.45 mW)
     - closed
