Pipal-TJA specification
=======================

Pipal-TJA is the theta-join array of the query-offload accelerator. It joins an
outer and an inner key column with a blocked nested loop and streams out the
pairs of object identifiers (OIDs) that satisfy one comparison. The block is
``pipal_tja``, a single flat ASAP7 macro clocked by ``core_clk`` at 1.2 GHz
(833.333 ps) and programmed over a register ring on ``ring_clk`` (250 MHz,
asynchronous to ``core_clk``). The chip carries four copies, one per DDR5-4800
channel, and ``core_clk`` is half of the channel's 2.4 GHz clock.

Only key columns enter the block. OIDs are dense, so a key's OID is the base
of its relation plus the key's position in it, as in the decomposed storage
model with virtual OIDs (Vaidya and Lee, *Vectorized Database Algorithms Using
A Novel Multicontext Coarse-Grained FPGA*, section 1.1.1). The comparison runs
on a grid of cells that hold outer keys while the inner keys stream past them,
which is the systolic form of the non-equi-join of the same paper (section 4.4).

The ports, registers and the outcome of every conflict seen from outside are in
*Pipal-TJA interface*. This document explains how the block produces them.

Sizes used below
----------------

======================  =========  ==========================================
name                    value      meaning
======================  =========  ==========================================
``GRID_ROWS``           9          rows of the grid (8, 9 or 10 allowed)
``CELLS``               72         ``8 * GRID_ROWS``, outer keys per pass
``PASSES``              4          ``ceil(256 / CELLS)`` for a full block
block                   256 keys   the unit that a key bank holds
``FIFO_DEPTH``          18         row FIFO entries (16 in the array, 2 heads)
``STAMP_BITS``          9          width of the stamp of a FIFO entry
``SLOTS``               4          entries of the OID base table
pair buffer             256 pairs  128 words of two pairs
======================  =========  ==========================================

``GRID_ROWS`` is the sizing parameter. It was set after the first synthesis to
the value that comes nearest to the planned 50,000 placed cells. Eight rows
gave 40,352 cells after synthesis and 44,373 placed, nine rows give about
44,200 after synthesis, so about 48,600 placed, and ten rows about 53,100
placed (run trial_synthesis).

Job model
---------

A job joins the outer relation with the inner relation under one operator. The
host writes the configuration over the ring and then writes ``START``. The
configuration is copied into the core domain when the job starts, so ring
writes made during a job change only the next job.

Both relations are cut into blocks of 256 keys, and the last block of a
relation may be shorter. With ``NO = ceil(OUTER_LEN / 256)`` outer blocks and
``NI = ceil(INNER_LEN / 256)`` inner blocks, the scan DMA sends the blocks in
this order::

    O0, I0, I1, ..., I(NI-1), O1, I0, I1, ..., I(NI-1), ..., O(NO-1), I0, ..., I(NI-1)

Every inner block is therefore sent once for each outer block, and each block
pair compares the keys of its inner block as sent in that round. A beat carries
up to four keys, ``in_tuser[0]`` is 1 on inner blocks and 0 on outer blocks,
and ``in_tlast`` marks the last beat of a block. The ingress follows this
order from the configured lengths. It takes the block type from its position in
the order, and ``in_tuser`` only checks it.

Each (outer block, inner block) combination is a block pair. Block pairs run in
the order in which their inner blocks arrive. For every block pair the array
finds all (outer key ``o``, inner key ``i``) with ``o OP i`` true and ``i``
inside the filter range, and emits ``{outer OID, inner OID}`` for each. The
OIDs are

* outer OID = ``OUTER_BASE + 256 * outer block + position in block``,
* inner OID = ``INNER_BASE + 256 * inner block + position in block``,

both modulo 2\ :sup:`32`.

A job with ``OUTER_LEN`` or ``INNER_LEN`` equal to zero takes no keys. The DMA
sends nothing for such a job, and it ends at once with the end-of-job beat
described under Egress: that beat is valid from the 18th ``core_clk`` edge
after the edge at which the job starts, so ``CYCLE_COUNT`` reads 19 with the
egress ready.

Output order
~~~~~~~~~~~~

Pairs leave in this order, which the reference model in model/ reproduces bit
for bit:

1. block pair, in the order above;
2. pass, where pass ``p`` covers outer positions ``p * CELLS`` to
   ``p * CELLS + CELLS - 1`` of the outer block;
3. inner position;
4. outer position.

The order depends on ``CELLS``. With 72 cells, outer key 80 of a block comes
after every pair of outer keys 0 to 71 with any inner key of the same block
pair, because it belongs to pass 1.

Operators
~~~~~~~~~

The predicate is ``outer OP inner``. ``OP`` is one of EQ, NE, LT, LE, GT and
GE, and ``SIGNED`` selects two's-complement or unsigned order. For a signed job the
sign bits of the keys and of the filter bounds are inverted as they enter the
array, so every comparator is unsigned. The inner range
filter passes an inner key when ``FILTER_LO <= key <= FILTER_HI`` in the same
signedness. A filtered key keeps its position, so the OIDs of later keys do
not move, and it never matches. With ``FILTER_LO > FILTER_HI`` no inner key
passes.

Data flow
---------

Data flows from west to east. Ingress writes keys into the key banks, the
sequencer reads them, the grid compares, the row FIFOs and the merge put the
matches in order, and the pair buffer and egress send them out.

==================  =================================================================
module              function
==================  =================================================================
``tja_ingress``     AXI4-Stream slave, two beat registers, four-to-one serialiser,
                    range filter, bank write control, block lengths
``tja_keybuf``      one key bank around ``fakeram7_256x32`` (``u_outer0``,
                    ``u_outer1``, ``u_inner0``, ``u_inner1``)
``tja_seq``         bank ownership, block pair and pass counters, bank read
                    addresses, shadow loading, OID base table writes, job start
                    and end
``tja_bcast``       inner read register ``key_q`` and shadow bus register, with
                    their metadata
``tja_grid``        ``GRID_ROWS`` rows of eight ``tja_cell``, the row output
                    registers and the metadata delay line
``tja_cell``        outer key, shadow key, inner key, comparator, match bit
``tja_rowfifo``     one match FIFO per row with two head registers and registered
                    almost-full flags
``tja_merge``       two-pairs-per-cycle selection, stamp tracking, OID base table,
                    OID rebuild, slot release
``tja_pairbuf``     pair buffer around two ``fakeregfile_128x64`` (``u_low``,
                    ``u_high``), job-end flush
``tja_egress``      AXI4-Stream master with a three-entry output buffer
``tja_ring``        ring node and configuration registers on ``ring_clk``
``tja_cdc``         configuration capture, start handshake, status and counter
                    crossings
``tja_sync``        two-flop synchroniser
``tja_reset_sync``  reset synchroniser
``tja_clock_gate``  wrapper of an ``ICGx*`` cell
==================  =================================================================

Ingress
~~~~~~~

The ingress holds up to two beats. ``in_tready`` is a register. It rises at
the earliest at the second ``core_clk`` edge after the edge at which the job
starts, and it is high while a job runs, a beat register is free and the bank that the next key goes
to is owned by the ingress. It drops for one cycle after every beat with
``in_tlast``, so that the check of the next block's bank stays registered. A beat's keys are written into the bank one per
cycle in lane order, so a full beat takes four cycles and a block of 256 keys
takes 256 cycles, well inside the 1,056 cycles of a block pair.

Lane ``j`` (``in_tdata[32j+31:32j]``) holds a key when ``in_tkeep[4j+3:4j]``
is all ones, and is empty when it is all zeros. Keys are taken in lane order,
and a block is complete at its ``in_tlast`` beat. The block's length is the
number of keys taken, up to 256, and keys past 256 are dropped. A lane with
mixed ``tkeep`` bits, a block longer than 256 keys, and a beat whose
``in_tuser`` differs from the expected block type set ``STREAM_ERROR``; the
job still ends normally.

Inner keys pass the filter as they are written, and the result is kept as one
valid bit per slot in a 256-bit register array beside each inner bank. The
bit is read in step with the bank.

Outer blocks alternate between ``u_outer0`` and ``u_outer1``, and inner blocks
between ``u_inner0`` and ``u_inner1`` over the whole job. The ingress waits
(``in_tready`` low) until the sequencer releases the bank that the next block
goes to.

Key banks and their ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is single-ported, so at any time it belongs either to the ingress
(being written) or to the sequencer (being read). A bank goes to the
sequencer once its block is complete and returns to the ingress when its last
read is done:

* an inner bank after the last inner read of the last pass of its block pair;
* an outer bank after the shadow load of the last pass of the last block pair
  that uses its outer block.

With the stream order above this never deadlocks. The block after the next
always goes to a bank that a running or finished block pair releases.

The sequencer presents an address to a bank it reads in every cycle of a read
phase, with ``ce_in`` high. During a stall it presents the address that the
bank sampled at the previous edge, so the bank's output word is read again
instead of being lost (finding R3). The sequencer holds two registers for this,
the address sampled last and the next address, and the stall selects between
them at the macro pin.

Passes and the grid
~~~~~~~~~~~~~~~~~~~

The cell at row ``r`` and column ``c`` holds outer position
``p * CELLS + 8r + c`` during pass ``p``, with a valid bit that is clear past
the end of the outer block, so cells beyond a short block never match (R5).
Each cell also holds a shadow copy of its outer key and valid bit for the next
pass.

An inner key is read from the inner bank, registered in ``u_bcast.key_q``, and
then enters column 0 of every row in the same cycle. It moves one column east
per cycle. Each cell compares its outer key with the inner key that it holds
and passes the key and a match vector to the next column, which appends its
own result. The row output register at the east end holds one 8-bit vector per
inner key, bit ``c`` for column ``c``. A row writes its FIFO only for a
non-zero vector.

The cycles of one inner key with index ``i``, issued at cycle ``t`` with no
stall, are:

=========  ===========================================================
cycle      what happens
=========  ===========================================================
t          sequencer presents address ``i`` to the inner bank
t + 1      bank output holds key ``i``; its filter bit is registered
t + 2      ``u_bcast.key_q`` holds key ``i``
t + 3      column 0 of every row holds key ``i`` and compares
t + 3 + c  column ``c`` holds key ``i``
t + 11     row output registers hold the eight vectors
t + 12     the FIFO entries are written
=========  ===========================================================

A pass streams every inner key of the block pair, one per cycle, and then
drains the eight columns, so a pass of 256 inner keys takes 264 cycles. All
cells copy their shadow into their outer key at the edge where the first key
of the next pass enters column 0. The sequencer issues that key no earlier
than eight cycles after the last key of the current pass, and only when the
next pass's shadow load is complete. A short inner block therefore waits for
the shadow load, which takes one cycle per cell (R5). An inner block of 44 keys
gives passes of about 73 cycles with 72 cells (the 72-cycle load and one cycle
of hand-over), not 52.

A block pair runs ``max(1, ceil(L / CELLS))`` passes, where ``L`` is the
length of the outer block as received, so an outer block of no keys still
runs one pass without a valid cell. A pass over an inner block of no keys
issues one empty slot that carries only the swap.

Shadow loading
~~~~~~~~~~~~~~

While a pass streams, the sequencer loads the shadows for the next pass. It
reads the outer bank of the block pair that the next pass belongs to, which at
an outer block change is the other outer bank (R4), and starts only once that
outer block is completely written. The word goes to a shadow bus register in
``u_bcast`` and from there to column 0 of the row being loaded. Shadows shift
east along their row, so the sequencer reads a row's keys from column 7 down
to column 0. Positions at or past the block's length are shifted in with a
clear valid bit and are not read. The stall freezes shadow loading too.

A new block pair needs a free slot of the OID base table. The sequencer takes
one when it starts the shadow load of the block pair's first pass and writes
the outer and inner block bases into it. While no slot is free it holds back
that shadow load.

Metadata
~~~~~~~~

All rows see the same inner key in the same cycle, so the key's metadata
travels once, in a delay line beside the grid, and reaches the row FIFOs with
the vectors. The cells therefore carry no valid bit for the inner key, and the
FIFO write is gated by the one in the delay line. It carries the key's valid
bit (position in block and filter),
the inner position (8 bits), the pass (2 bits) and the slot (2 bits). Two
markers travel in the same line on otherwise empty cycles: block pair end,
after the last key of the last pass of a block pair, and job end, after the
last block pair.

Row FIFOs and the stamp
~~~~~~~~~~~~~~~~~~~~~~~

Each row FIFO entry holds the remaining match bits (8), the stamp
(``STAMP_BITS``), the inner position, the pass and the slot. The stamp is the
number of earlier inner keys that matched anywhere in the grid, modulo
2\ :sup:`STAMP_BITS`. All rows write the entries of one inner key in the same
cycle with the same stamp, and the stamp counter advances by one after any key
that wrote at least one entry. Equal stamps therefore mean the same inner key,
and the order of stamps is the order of inner keys across passes and block
pairs (R2).

A FIFO holds 18 entries: an array of 16 and two head registers. The head
registers show the merge the oldest two entries of the row, so that the merge
never waits for an entry hidden behind the head (review case on FIFO heads).
At most 18 x 10 = 180 entries are alive, so at most 180 stamps are in use, and
9 bits keep more than twice that apart.

Each FIFO's almost-full flag is a register set when the registered count is
17 or more. The count grows by at most one per cycle, so between the count
reaching 17 and the stall taking effect at most one more entry is written, and
the FIFO never holds more than 18. The flag register is duplicated into three
regional copies, one for the west side (sequencer and ``u_bcast``), one for
the grid and one for the FIFO write side. Each copy is ORed locally into that
region's stall, and the copies are kept apart in synthesis.

The global stall
~~~~~~~~~~~~~~~~

The stall is the OR of the almost-full flags. On the next edge it freezes the
bank read addresses (which then re-read, see above), ``u_bcast.key_q``, the
shadow bus, every grid register, the metadata delay line, the row output
registers, the FIFO writes, the stamp counter and the shadow loading. Nothing
moves inside the frozen section, so no vector is in flight while it is frozen.
The merge keeps popping during a stall, so the stall always ends.

These paths run in one cycle, with no multicycle or false path:

1. ``u_bcast.key_q`` to column 0 of every row. The register sits at
   mid-height on the west edge of the grid, so the broadcast spans half the
   grid height each way.
2. The almost-full flag copies to every enable that the stall freezes. The
   enables are clock-gate enables, so each copy drives a few gates and not
   thousands of flops.

Merge
~~~~~

The merge keeps ``cur``, the stamp of the oldest inner key with pairs not yet
taken, and the number of stamps written but not yet finished. Group ``cur`` is
the set of head entries with stamp ``cur``. Every entry of an inner key is
written in the same cycle, so all of group ``cur`` is visible at the heads once
it is written, and the next group ``cur + 1`` is visible in the first or second
head of each row.

In each cycle the merge takes the first two pending pairs in order: group
``cur`` by row and column, then group ``cur + 1`` by row and column (R1). The
two pairs can come from one vector, from two rows, or from two consecutive
stamps, and a row can pop two entries in one cycle. A partly used head keeps
its remaining bits. The selection compares stamps only for equality with
``cur`` and ``cur + 1``, which is the modulo order restricted to the only two
groups that can supply a pair.

Example: row 0 holds stamps 5 and 6 with one bit each, and row 1 holds stamp 6
with one bit. The merge takes row 0 stamp 5, then row 0 stamp 6 in the same
cycle, and row 1 stamp 6 in the next, which is the required order.

The selected pairs pass two more stages. The first reads the slot's bases
from the OID base table and adds the outer offset ``p * CELLS + 8r + c`` and
the inner position. The second writes the pair buffer.

The merge stops taking pairs while fewer than 8 pair places are free in the
pair buffer. That covers the pairs inside its stages and the one cycle of
delay in the registered free count.

OID base table and slot release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table has four slots. When the block pair end marker reaches the FIFO
write stage, the merge records the slot together with the stamp counter value
after that cycle. The slot is released once ``cur`` has reached that value and
two more cycles have passed, so every pair of the block pair has read its
bases. A block pair without a match records a stamp equal to ``cur`` and is
released at once, so it never holds a slot (review case on empty block pairs).
Block pairs end in order, so the records form a queue of four.

Pair buffer
~~~~~~~~~~~

Pair ``k`` of the job is written into macro ``k mod 2`` (``u_low`` for even,
``u_high`` for odd) at word ``(k / 2) mod 128``. With two pairs in a cycle each
macro takes one. A word is read only after both halves were written, and a
read never meets a write of the same word because a word is written again
only 128 words later, and the merge's margin keeps at least one word free.

The newest full word is held back until another pair arrives or the job end
is known, so that the last beat of a job always carries ``out_tlast`` (review
case on ``out_tlast``). The job end is known when the job end marker has
passed the FIFO write stage, every slot is released and the merge stages are
empty. Then the last word, full or with one pair, is read and marked last. A
job without pairs sends one beat with ``out_tkeep = 0`` and ``out_tlast = 1``.

Egress
~~~~~~

The egress holds up to three beats: the output register and two more. It
reads the pair buffer only while the beats it holds plus the reads in flight
are at most two, so the read decision uses registered state only and the rate
is one beat per cycle. ``out_tvalid``, ``out_tdata``, ``out_tkeep`` and
``out_tlast`` come from the output register, and ``out_tready`` drives only
its clock-gate enable and the buffer's pointers.

The job is done when the beat with ``out_tlast`` has been transferred.

Throughput
----------

With no stall, a block pair of 256 x 256 keys takes four passes of 264 cycles,
1,056 cycles. The merge takes two pairs per cycle and the egress sends two per
cycle, so the grid runs without a stall while the FIFOs absorb the bursts.

The backlog of pairs waiting in the FIFOs grows by the pairs of each inner key
and shrinks by two per cycle, and a row FIFO holds no more entries than the
backlog has pairs. No FIFO reaches its almost-full level of 17 while the
backlog stays at 16 pairs or below. The throughput target therefore holds when,
for every run of consecutive inner keys, the pairs of the run exceed twice
its length by at most 16 (the window that the FIFO depth covers), and egress is
ready. A steady two pairs per inner key, or keys with three and one pairs in
turn, keep it. 128 keys with four pairs each followed by 128 keys with none
average two per cycle but exceed the bound by 256, and stall (finding R8).

Above two pairs per cycle the egress sets the rate: a block pair with ``M``
pairs takes about ``M / 2`` cycles.

Configuration and control
-------------------------

Ring
~~~~

The ring carries frames of six bytes between the host and the four copies,
which are daisy-chained. Each node takes a whole frame into a buffer, acts on
it when the header's hop count is zero and the frame is not done yet,
decrements the hop count of frames for later nodes, and sends the frame on.
The frame format, the register map and the rules for malformed frames are in
*Pipal-TJA interface*.

A node leaving reset drops bytes until a byte with ``ring_in_first``, and a
byte with ``ring_in_first`` always starts a new frame and discards a partial
one (review case on the first frame after reset, R7). The byte flags make the
frame boundary visible on the wire, so a reset in mid-frame costs only the
frames it cuts.

Configuration registers are not reset by ``ring_rst_n``. A ring reset then can
never change a configuration that the core is capturing, and the host need
not write it again.

Start handshake
~~~~~~~~~~~~~~~

Writing ``START`` raises the ring's request level when no start is pending.
The core sees the request through ``tja_sync``. When it is idle, it captures
the configuration (a qualified crossing: the capture enable follows from the
synchronised request), starts the job and raises its acknowledge level, which
the ring sees through ``tja_sync`` and answers by dropping the request. The
core then drops the acknowledge. Writes to configuration registers are refused
while the request or the acknowledge is high, so the captured values are
stable.

A start written while a job runs stays pending and is taken when the job ends.

After a core reset the core is not armed. It echoes the request as its
acknowledge without starting, and arms once it sees the request low after its
reset flag has fallen, so a start that was pending across a core reset is
dropped and is never taken twice. A ring reset drops the request; a start
that the core had already sampled runs with the configuration written before
the reset, because that configuration is not reset.

Status and counters
~~~~~~~~~~~~~~~~~~~

``BUSY``, ``DONE``, ``STREAM_ERROR`` and the core's reset state cross into the
ring domain one bit each through ``tja_sync``. A core reset can be as short as
four core cycles, less than one ring cycle, so the core stretches its reset
flag by 127 core cycles before it crosses. The stretch covers ring periods up
to 53.7 ns, and the interface allows 40 ns at most (*Pipal-TJA interface*,
section Resets). Release 1.0 stretched the flag by 31 core cycles, which
covered 13.7 ns, and allowed 12 ns. The counters ``PAIR_COUNT``,
``CYCLE_COUNT`` and ``STALL_COUNT`` run in the core domain while a job runs
and are held when it ends. A start clears them and nothing else changes them
outside a job: the core reset neither clears nor clocks them, so they hold a
job's figures from its end until the next start, through any core reset. At
the end of a job the core toggles a snapshot flag, and the ring copies the
counters when it sees the synchronised toggle change (a qualified crossing).
After a reset of either domain the receiving side first takes the toggle's
value without copying, so the counts of a job that a core reset cut short,
and the undefined counters before the first start, are never copied. A core
reset that closely follows a job end leaves the copies with that job's
figures, if the ring caught its toggle before it saw the reset flag, or with
the figures they held; no value that a core reset has changed, or is
changing, reaches them (*Pipal-TJA interface*, section Resets). After a core
reset the ring's copies keep their values until the next job end; after a
ring reset they read zero until then. The ring's last-seen toggle is
synchronised back into the core, and a new job starts only once it matches,
so a start that was pending at the end of a job cannot clear the counters
while the ring is still copying them; after a core reset a start also waits
for the end of the reset flag, which outlasts the ring's copy. ``CYCLE_COUNT``
and ``STALL_COUNT`` count the ``core_clk`` edges after the edge at which the
job starts, up to and including the edge that transfers the ``out_tlast``
beat.

Clocks, resets and modes
------------------------

============  ===========  ================  =========================
clock         period       uncertainty       mode
============  ===========  ================  =========================
``core_clk``  833.333 ps   25 ps setup,      func
                           10 ps hold
``ring_clk``  4.0 ns       120 ps setup,     func
                           10 ps hold
both          5.0 ns       as in func        shift
============  ===========  ================  =========================

The two clocks are asynchronous. Every crossing goes through ``tja_sync`` or
is a qualified capture of held data, and is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``core_clk`` period with ``set_false_path
-hold``.

``core_rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each is
synchronised by ``tja_reset_sync`` in its own domain, two flops with the pin
on the first, and then resets the registers synchronously, because no ASAP7
scan flop has an asynchronous reset. The clock must run while the reset is
asserted, for at least four cycles of that clock. The domain's reset is ORed
into every clock-gate enable, so gated registers take the reset too (R6).
The job counters are the one exception: they take no reset, and their gates
open only on a start or a count (section Status and counters).
In ``scan_mode`` the synchronised resets are held inactive, so that shift and
capture are not disturbed by the reset pins.

Every register group that has an enable is clocked through ``tja_clock_gate``,
an ``ICGx*`` cell whose ``SE`` pin is driven by ``scan_en``. Gates are sized
for their load, and the clock tree builder places a leaf buffer below any gate
that drives more than about 12 flops (R11).

Modes
~~~~~

=======  =============================  =================================
mode     pins                           clocks
=======  =============================  =================================
func     ``scan_en = 0``,               ``core_clk`` 1.2 GHz,
         ``scan_mode = 0``              ``ring_clk`` 250 MHz
shift    ``scan_en = 1``,               both at 200 MHz
         ``scan_mode = 1``
=======  =============================  =================================

Every flop is on a scan chain. There are 16 chains: ``scan_in[0..14]`` to
``scan_out[0..14]`` on ``core_clk`` and ``scan_in[15]`` to ``scan_out[15]`` on
``ring_clk``, so no chain needs a lockup latch. The chains are stitched by
location after placement. ``SDFHx*`` flops have only ``QN``, so every stage
inverts, and no chain ends on the first stage of a synchroniser. In the RTL the
scan outputs are tied low and the chains are added by the flow.

Memories
--------

============================  ======================  ===============================
instance                      macro                   role
============================  ======================  ===============================
``u_outer0``, ``u_outer1``    ``fakeram7_256x32``     outer key banks, ping-pong
``u_inner0``, ``u_inner1``    ``fakeram7_256x32``     inner key banks, ping-pong
``u_pairbuf.u_low``,          ``fakeregfile_128x64``  pair buffer, even and odd pairs
``u_pairbuf.u_high``
============================  ======================  ===============================

The macros have typical views only. Their timing carries a 10% derate, and
every power and SRAM timing figure is an estimate. Power counts 3 mW for each
``fakeram7_256x32`` and 4 mW for each ``fakeregfile_128x64``. The testbench
uses the project's own macro models in tb/macros/, with the LEF's pin names.
They drive X on a read without ``ce_in`` or ``ren_in`` and on a read and a
write of the same pair buffer word in one cycle, which the design never does.

Floorplan
---------

The die is a rectangle 1.6 times as wide as it is tall. The core is sized so
that the synthesised cells after scan replacement plus the six macros fill 54%
of it. The plan's first estimate of 6,000 um\ :sup:`2` of cells and
1,966 um\ :sup:`2` of macros gives a core of about 154 x 96 um; the floorplan
script computes the real size from the netlist.

::

     north: ring_*, core_rst_n, ring_rst_n, scan_*, ring_clk
    +----------------------------------------------------------------+
    | outer0 | ingress | inner0 | rows 0 .. R/2-1  -> FIFOs | merge | pairbuf |
    | outer1 | channel | inner1 | key_q  rows R/2 .. R-1 -> | egress|         |
    +----------------------------------------------------------------+
     west: in_*                                east: out_*, core_clk (southeast corner)

The outer banks stand flush with the west edge, pins facing east. The ingress
fills a channel of at least 15 um between them and the inner banks, which face
the grid, and ``key_q`` sits between the inner banks at mid-height. The grid
rows run west to east with each row FIFO at its east end next to the merge.
The pair buffer stands flush with the east edge above the clock corner, pins
facing west. The stacked banks need 2 x 42 um plus halos, about 92 um. If the
core is less tall, the four banks stand in one row at mid-height instead, outer
banks nearest the west edge.

The macros block M1 to M4, so west and east signal pins are on M6, and north
pins on M5 and M7. Signals route on M1 to M7 and only power uses M8 and M9.
The grid has M1 and M2 followpin rails, M5, M6 and M7 straps at 5.4 um, M8
straps at 5.4 um and M9 straps at 10.8 um with the block's supply pins on M9.
Each strap layer from M5 up joins only its neighbours, because a via stack
from M5 to M8 leaves M6 pads wider than the deck allows. The macros join the
grid through M5 straps over their M4 pins, and the core straps from M6 up run
on over them, so the macros, which draw about three quarters of the block's
power, are fed from above. Static IR drop is at most 3% on VDD and on VSS; the chip's
own grid above the block takes its share of the drop separately.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the southeast corner. A trunk runs from there to the
centre of the register mass, and a balanced tree fans out from there, macros
included. The trunk and root nets get double spacing as a non-default rule;
the kit's width tables allow no double width on M2 to M7 (only one or five
times the least width), so the trunk keeps the least width, and the router
chooses its layers. Insertion delay is at most
350 ps and skew at most 80 ps at SS, measured by the project's own script over
every register and macro clock pin. The path from the pin to the far key banks
is about 240 um, which estimates to about 305 ps with SLVT clock buffers and
365 ps with LVT, so the clock buffers are SLVT. They are about 3% of the
cells, well inside the limit of 25% SLVT.

Timing budgets
--------------

=================================  ===============================================
item                               budget
=================================  ===============================================
core period                        833.3 ps less 25 ps uncertainty, 5% derate on
                                   cells and nets, SS 0.63 V 100 C
hold                               10 ps uncertainty, at SS and FF
placed worst slack                 no worse than -42 ps (5% of the period) at SS
ingress inputs and outputs         400 ps outside the block
egress inputs and outputs          375 ps outside the block
ring outputs                       1.8 ns outside
ring inputs                        3.4 ns outside, leaving 0.48 ns inside
crossings and reset pins           one ``core_clk`` period, ``set_max_delay
                                   -ignore_clock_latency``
=================================  ===============================================

The ring is daisy-chained through the four copies, so a ring input is driven
by the previous copy's ring output, and the 1.8 ns outside an output must cover
the wire and the next copy's input path. Giving the input path 0.48 ns inside
the block (a register beside the pin needs about 0.1 ns) makes the input delay
4.0 - 0.12 - 0.48 = 3.4 ns and leaves up to 1.3 ns for the wire between
copies. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
4 fF. Port delays count from the mean clock arrival at the registers, and every
port has a register beside its pin.

Cell count
~~~~~~~~~~

A first count by hand at eight rows: the grid holds 64 x (3 x 32 + 2) flops
and 64 comparators, the FIFOs 8 x 18 entries of 29 bits, and the rest about
3,000 flops, for about 14,000 flops and 30,000 cells. The flop count held at
the first synthesis, and the cells came out higher (runs/ keeps the counts for
each ``GRID_ROWS``).

RTL freeze
----------

The RTL was frozen at commit f60eb31, with ``GRID_ROWS`` = 9 (72 cells per
pass). The 54% starting utilization gave a die of 181.008 x 113.130 um
(20,477 um\ :sup:`2`) around a core of 176.688 x 108.810 um. From the freeze
on, every RTL change names the report, review finding or failing test that
calls for it, and coverage is checked at every landing.

Speed grade at 1.4 GHz
----------------------

A chip for DDR5-5600 channels clocks ``core_clk`` at half the channel's
2.8 GHz, 1.4 GHz. The speed grade is a second implementation of release 1.1:
the same RTL (rtl/ with the patch in eco/), function, outline, pins, pin order
and M8 and M9 supply grid, so that the chip can drop it into the same place.
Its locked limits hold the outline against release 1.1's final DEF. Its own
constraints are constraints/func_1400.sdc and constraints/shift_1400.sdc, in
which the core period is written once and every bound below is derived from
it.

=================================  =====================  =====================
item                               1.2 GHz                1.4 GHz
=================================  =====================  =====================
core period                        833.333 ps             714.285 ps
setup uncertainty                  25 ps                  25 ps
inside share of an ingress path    408.3 ps               289.3 ps
(period - 400 ps - uncertainty)
inside share of an egress path     433.3 ps               314.3 ps
(period - 375 ps - uncertainty)
scan pins on ``core_clk`` in func  167 ps (a fifth)       142.857 ps (a fifth)
scan pins in shift                 1.0 ns of 5 ns         1.0 ns of 5 ns
crossings and reset pins, both     833.333 ps             714.285 ps
modes
``ring_clk`` and its ports         4 ns; 3.4 / 1.8 ns     unchanged
shortest reset pulse (4 cycles)    3.3 ns                 2.9 ns
core reset flag (130 cycles)       108.3 ns               92.9 ns
longest ``ring_clk`` period that   53.7 ns                46.0 ns
keeps the counter copies
hold handed to the chip at FF      10 ps                  10 ps, func and shift
macro power estimates              3 and 4 mW             3.5 and 4.7 mW
=================================  =====================  =====================

The period limit 0.714285 ns is the longest period allowed, so the SDC writes
714.285 ps as it stands: a period rounded to 714.286 ps would be longer than
the limit. The crossing and reset-pin bounds are the project's own design
figure, one core period, and are not in a limits file.

The ring period bound follows *Pipal-TJA interface*, section Resets: the flag
lasts at least 130 core cycles, 92.9 ns at 714.285 ps, and must outlast two
ring periods by one core period (the bound of a crossing) and about 50 ps of
capture apertures, 0.8 ns together, which holds up to
(92.9 - 0.8) / 2 = 46.0 ns. The range of 4 to 40 ns keeps 6 ns of margin.

At 1.2 GHz 819 of release 1.1's SS endpoints had less than +119 ps, the
difference of the two periods, on the flow's own extraction of its final
layout, with the grid compare into the row vectors, ``out_tready`` into the
egress beat logic, the stall flags to their enables and the reset stretch
counter among them (runs/s1400_1.rst, by class). They are the size of the
closure work: synthesis at the new period, SLVT on logic and clock buffers
within the 25% limit, with the flops kept off SLVT for hold, then sizing and
placement. An RTL change (a registered ``out_tready`` behind a two-entry skid
buffer) stays in reserve for a class that the implementation cannot close.

Compact outline at 65% starting utilization
-------------------------------------------

The chip carries four copies of the block and needs area back. The compact
derivative (release 1.3) is a third implementation of release 1.1: the same
RTL (rtl/ with the patch in eco/, ``REVISION`` ``8'h02``), the same netlist
(release 1.1's synthesis of the patched RTL at 833.333 ps by the same
script), the same 1.2 GHz clock, modes, budgets and limits, and the same
ports, edges, layers and pin order. Only the outline's starting utilization
rises, from 54% to 65%, and the block gains spare cells for metal-only
fixes. Its configuration is signoff/pipal_tja_compact.toml, and its layout
settings flow/compact.tcl.

=================================  =====================  =====================
item                               release 1.1            compact derivative
=================================  =====================  =====================
starting utilization (cells        53.9%: 8,398 + 1,966   64.9%: 8,394 + 1,966
after scan replacement and         um2 in 19,225 um2      um2 in 15,967 um2
macros over the core)
die (aspect 1.6)                   181.008 x 113.130 um,  165.456 x 103.410 um,
                                   20,477 um2             17,110 um2
core                               176.688 x 108.810 um   161.136 x 99.090 um
free rows (outside macros, halos   16,340 um2             13,079 um2
and blockages)
their density at the start         51.4%                  64.2%
their density on the final layout  54.6%                  69.0%
placement density                  0.62                   0.72, one free site
                                                          right of each flop
ingress channel                    15.0 um                14.3 um
macro halos                        2.0 um                 2.0 um
spare cells                        none                   45 clusters
=================================  =====================  =====================

Outline. The floorplan script's rule is unchanged: the core holds the
synthesised cells, flops counted at their scan twins' area, and the six
macros at the starting utilization, and the die, core plus a margin of
2.16 um on every side, is 1.6 times as wide as it is tall. Release 1.1's
netlist has 8,394.0 um2 of cells with scan and 1,966.3 um2 of macros, so the
core needs 10,360.3 / 0.65 = 15,939 um2. With a margin m of 2.16 um the core
height H solves 1.6 H\ :sup:`2` + 1.2 m H = 15,939, H = 99.00 um, which snaps
to 367 rows, 99.090 um. The die is then 103.410 um tall and 165.456 um wide
(17,110 um2), the core 161.136 um wide, and the starting utilization 64.9%,
inside the floorplan check's band of one point. The die is 3,367 um2 (16%)
smaller than release 1.1's.

Pins. The floorplan takes every signal pin's edge, layer and rank from
release 1.1's final DEF, through the committed table flow/pins_1.1.csv, which
scripts/pin_table.py writes from that DEF (``make check-pin-table`` compares
the two). Each pin keeps its shape and moves in scale with its edge
(by 0.914 on every edge, since the die keeps its aspect) to the nearest
track of its layer, at least two tracks (M5, M6) or four (M7) from its
neighbour on the same layer and always past the pin before it; ``core_clk``
keeps the corner rule, 3 um above the core's lower edge on the east edge.
Scan stitching leaves the scan pins where the floorplan put them.

=================  ======  ==========================  ==========================
edge, layer        pins    release 1.1                 compact derivative
=================  ======  ==========================  ==========================
west, M6           148     59.152 to 104.336 um        54.096 to 95.504 um
east, M6           148     5.136 (``core_clk``) to     5.136 (``core_clk``) to
                           100.368 um                  91.792 um
north, M5          29      102.300 to 142.812 um       93.516 to 130.524 um
north, M7 (scan)   32      15.504 to 167.312 um        14.160 to 152.912 um
=================  ======  ==========================  ==========================

The least pitch stays 0.128 um (two M6 tracks) on the west and east edges,
0.096 um (two M5 tracks) and 0.384 um (six M7 tracks) on the north edge.

Macros. The stacked key banks need 2 x 42 um plus halos, about 92 um, and the
core is 99.09 um tall, so they stay stacked at the west, flush with the west
edge and pins facing east; the one-row fallback stays in the script. The pair
buffer stands flush with the east edge above the clock corner. The halos stay
at 2 um: they hold the M4 pin access of the macros and the rails' vias next
to the macro grid, which do not scale with the core. The ingress channel
between the outer and inner banks holds the ingress logic; on release 1.1's
final layout 922 um2 of cells stand there, which at the compact's starting
density of 65% over the core's 99.09 um height needs 922 / (0.65 x 99.09) =
14.3 um.

Placement density. The free rows start at 64.2%, so the inherited 0.62 would
be raised to the average and every bin would start full. The target is 0.72:
the cells (8,394 um2), the free site kept right of each of the 15,558 scan
flops (227 um2, held through global and legal placement and let go when the
clock tree stage places its buffers) and the expected tree, port, hold and
repair buffers and spares (about 650 um2) come to about 70.9% of the free
rows. On the first placement the placer read a least feasible density of
0.6717 (cell area over free area) against the target of 0.72.

Routing and clock. Release 1.1's global routes (release 1.0's, which the
ECO kept) used 17.7% of the resources on M2 to M7; the 1.4 GHz speed grade in
the same outline used 17.8%. The compact die has 18% fewer routing
resources for about the same wire, so its first global route was read before
detailed routing (runs/compact1.rst). The path from the clock corner to the
far key banks shrinks by about 25 um (15.6 um across and 9.7 um up), and the
clock tree keeps its limits of 350 ps of insertion and 80 ps of skew at SS.

Supply grid. The grid keeps its pitches on the new outline: M1 and M2 rails,
M5 to M7 straps at 5.4 um, M8 at 5.4 um and M9 at 10.8 um. The plan
estimated about 20% more power per unit area and a VDD drop of about 1.6%
against 1.31%; the measured drop is in the release's run record.

Spare cells. A production base layer carries spares, and the compact
derivative is the first layout of this block that a chip could take as a
new base. flow/spares.tcl puts 45 clusters on a grid of 9 columns and 5 rows
over the core (17.9 x 19.8 um), each moved sideways off a macro and its
halo where its grid point falls on one. A cluster holds 13 gates (INVx2 x 2,
INVx1, BUFx2 x 2, NAND2x1 x 2, NOR2x1 x 2, AOI22x1, OAI22x1, XOR2x1, and
AO22x1, which with the inverter stands in for the 2-to-1 mux that the kit
lacks), all RVT, and two ``SDFHx1`` flops. The flops are made after global
placement and before scan stitching, on the ungated ``core_clk`` net, D on a
tie cell and SE on ``scan_en``, so the chains take them and stitching's
removal of dead logic keeps them; they carry no dont_touch, which would stop
the tree builder. The gates are made after stitching, every input on a tie
cell of the cluster, outputs open, with dont_touch on the gates, the tie
and its net. Every spare cell is named ``spare_<cluster>_*``. The spare map
(doc/spare_map_1.3.csv, written by scripts/spare_map.py from the final DEF)
lists every spare cell's cluster, master and place, and the same script
holds the spares under 2% of the standard cells' count and area and every
standard cell within 15 um of a cluster's centre.

Closure is judged at placement and global route first, by the timing
classes of the earlier records, the placer's density line, a density map and
the congestion report beside release 1.1's (runs/compact1.rst).

Power recovery (release 1.5)
----------------------------

The chip carries four copies of the block, and its next tape-out gives each
less power than release 1.4 draws on the workload. Release 1.5 is a new
layout of release 1.4's function in release 1.4's die, pins and supply grid,
with the standard cells' power over the workload's join window at most
15.0 mW. Its configuration is signoff/pipal_tja_lowpower.toml and its
layout settings flow/lowpower.tcl, read after the compact's.

Goal. Sign-off reads power on the final netlist with extracted parasitics,
in the functional mode at TT, on the activity of the workload run. The
figure is ``power_mw - macro_power_mw`` over 2,000 to 7,000 ns, which lies
inside the join: the job starts at 661 ns, its first pairs leave at
1,082 ns and its last at 8,117 ns. A whole-run average would also credit
gating in the set-up and idle parts of the run. The SRAMs' share,
``macro_power_mw``, is the specification's estimates (20 mW) plus the
macros' own Liberty power, which is a fixed energy on every clock edge, so
the SRAMs' clocks and enables stay as they are. Release 1.4 draws
64.305 mW over the window, 46.658 mW of it in the SRAMs, which leaves
17.647 mW of standard cells (run power0). The goal is 85% of that, 15.0 mW,
2.65 mW less.

Breakdown. The table splits release 1.4's 17.647 mW by part (run power0).
The clock tree and the flops are 81% of it.

================================  ======  =======================================
part                              cells   mW over the window (internal, switching)
================================  ======  =======================================
clock tree buffers, all SLVT      518     5.552 (2.373, 3.149)
clock gates (186 of 215 DC)       215     0.614
flops                             15,558  8.716 (8.217, 0.492)
other logic and port buffers      30,631  2.672
hold buffers                      2,106   0.092
================================  ======  =======================================

Of the flops' 8.716 mW, 4.297 mW is the grid's inner key pipeline, 2,304
flops that are clocked in every cycle of a pass by design. In an average
cycle of the window 4,792 flops are clocked and 663 load a new value. The
two filter banks' 512 flops are clocked in every cycle and never load
inside the window (0.754 mW), since each bit has its own write enable and
synthesis keeps a multiplexer for it. The tree's 186 buffers above the
clock gates switch in every cycle and draw 3.2 mW. A DC clock gate has a
clock pin of 5.94 fF at TT and a gate without DC 2.19 fF, whatever its
drive, and a BUFx12f has an input of 2.44 fF where a BUFx8 has 0.88 fF.

Levers, in the order of their expected saving:

=====================================  ===============  =========================================
lever                                  expected saving  how
=====================================  ===============  =========================================
clock tree: structure, size, Vt        1.5 to 2.0 mW    LVT buffers up to BUFx8 below a BUFx12f
                                                        root, gates without DC, 40 ps skew bound
clock gates for enable registers       0.9 to 1.2 mW    the filter bits behind one gate on the
                                                        bank's write enable (RTL), synthesis
                                                        converting enables of four bits or more
leaf slew and clustering               0.2 to 0.4 mW    a scan flop's clock pin draws the same
                                                        energy at 10 and 80 ps of slew, so leaves
                                                        may drive 45 pins at a slower edge
sizing of the logic                    0.1 to 0.2 mW    little of the logic is off the critical
                                                        paths' cones
=====================================  ===============  =========================================

Vt alone moves little at TT, where all cells leak about 0.08 mW, so it goes
with buffer size. Each attempt is judged on a power report of its clock
tree stage on the workload's activity (tools/lowpower.mk, target
``power-report-STAGE``): the stage's netlist runs the workload in the
simulator, which dumps the window, and the report reads the dump with
placement estimates or extracted parasitics. On release 1.4's routed layout
with sign-off's TT parasitics it reads 17.613 mW, 0.2% under sign-off. The
attempts and their figures are in runs/power1.rst to runs/power3.rst.

The source is release 1.4's twice-patched copy with a third patch,
eco/power.patch, applied last to a copy of its own. It may change RTL files
under rtl/ alone (and add RTL files to the design description's list), and
the copy is refused otherwise. It gives each inner bank's filter bits a
clock gate that opens only on a write of that bank. No register changes its
value, so the patch lists none, and release 1.5's synthesis is proved equal
to release 1.4's RTL at every register and output (``make
lowpower-equiv-1.4`` at commit f156562). Synthesis runs the same script with
tools/synth_lowpower.tcl, which turns register enables of four bits or more
into clock gates. It ties their test enables, and the placement stage moves
all 108 of them to ``scan_en``.

Clock latency. The tree is slower than release 1.4's, so release 1.5 drops
into release 1.4's place (same LEF, pins and supply grid) but the chip
balances its clock against release 1.5's own timing models (*Integration*,
section Power recovery).

Counter repair (release 1.6)
----------------------------

Release 1.6 is release 1.5 with the job counters kept across a core reset
(section Status and counters), in a new layout by release 1.5's flow and
settings in release 1.4's die, pins and supply grid. Its configuration is
still signoff/pipal_tja_lowpower.toml under release 1.5's locked limits,
power goal and frozen table included.

The repair is eco/counter_copy.patch, held to the RTL like the power patch
and applied after it. It takes the core reset out of the clear and out of the
clock-gate enables of ``cycle_count``, ``pair_count`` and ``stall_count`` in
``tja_cdc``, and sets ``REVISION`` to ``8'h04``. The bench patch
eco/counter_copy_bench.patch adds the run ``copy_reset``: four-cycle core
resets swept from 4 core cycles before a job's last beat to four ring
periods and 10 core cycles after it, chained after ``core_reset`` at 4, 16
and 40 ns. Release 1.6's synthesis is proved equal to release 1.4's RTL with
the repair alone at every register and output (``make lowpower-equiv-1.4``),
so the power patch still changes no register's value. The clock latencies are
the new layout's own (*Integration*, section Power recovery).

Verification
------------

The reference model (model/) is SystemVerilog and computes the pair sequence
of a job from its configuration and key columns. The self-checking testbench
(tb/) drives the ports as *Pipal-TJA interface* describes and compares every output
beat with the model, pair order included. Its runs, their purpose and the
review findings that they cover are listed in *Design review*.
