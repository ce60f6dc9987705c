Pipal-TJA interface
===================

This is what the integration and the testbench see of ``pipal_tja``: its
ports, the ring's frames and registers, a job from start to end, and the
outcome wherever two requests meet on one resource or a reset cuts a transfer.
Times are in cycles of the clock named. The text describes release 1.1 and
says where release 1.0 differs.

Ports
-----

=====================  ===  =====  ==========  ==============================================
port                   dir  width  clock       function
=====================  ===  =====  ==========  ==============================================
``core_clk``           in   1      --          core clock, 1.2 GHz
``core_rst_n``         in   1      async       core domain reset, active low
``ring_clk``           in   1      --          ring clock, 25 to 250 MHz
``ring_rst_n``         in   1      async       ring domain reset, active low
``in_tvalid``          in   1      core_clk    ingress beat valid
``in_tready``          out  1      core_clk    ingress beat accepted
``in_tdata``           in   128    core_clk    four keys, key ``j`` in bits ``32j+31:32j``
``in_tkeep``           in   16     core_clk    byte enables, four per key
``in_tlast``           in   1      core_clk    last beat of a block
``in_tuser``           in   1      core_clk    1 for an inner block, 0 for an outer block
``out_tvalid``         out  1      core_clk    egress beat valid
``out_tready``         in   1      core_clk    egress beat accepted
``out_tdata``          out  128    core_clk    two pairs, older in bits 63:0
``out_tkeep``          out  16     core_clk    byte enables, eight per pair
``out_tlast``          out  1      core_clk    last beat of a job
``ring_in_valid``      in   1      ring_clk    ring byte valid from the previous node
``ring_in_ready``      out  1      ring_clk    ring byte accepted
``ring_in_data``       in   8      ring_clk    ring byte
``ring_in_first``      in   1      ring_clk    first byte of a frame
``ring_in_last``       in   1      ring_clk    last byte of a frame
``ring_out_valid``     out  1      ring_clk    ring byte valid to the next node
``ring_out_ready``     in   1      ring_clk    ring byte accepted by the next node
``ring_out_data``      out  8      ring_clk    ring byte
``ring_out_first``     out  1      ring_clk    first byte of a frame
``ring_out_last``      out  1      ring_clk    last byte of a frame
``scan_en``            in   1      --          scan shift enable, 0 in func
``scan_mode``          in   1      --          test mode, 0 in func
``scan_in``            in   16     --          chain inputs, 0 to 14 on core_clk, 15 on ring_clk
``scan_out``           out  16     --          chain outputs
=====================  ===  =====  ==========  ==============================================

Both streams follow AXI4-Stream: a beat transfers at a rising edge where valid
and ready are both high, and a source holds its valid, data, keep, last and
user stable until the transfer. The ring uses the same rule on its own clock.
Every output comes straight from a register, and every input goes to a
register with little logic in front.

Ingress stream
--------------

A key occupies one 32-bit lane. Lane ``j`` holds a key when
``in_tkeep[4j+3:4j]`` is ``4'hF`` and is empty when it is ``4'h0``. Keys are
taken in lane order, so a beat with keys in lanes 0 and 2 gives two keys, lane
0 first. The block ends with the beat that has ``in_tlast`` high, which may
carry no key at all.

The DMA sends the blocks of a job in the order given in *Pipal-TJA specification*,
section Job model: each outer block, then every inner block, for every outer block. It
sends nothing for a job whose ``OUTER_LEN`` or ``INNER_LEN`` is zero.

``in_tready`` is low outside a job and may be low at any time during one. It
stays low after the last block of a job until the next job starts, so no beat
of a later job is taken early.

``STREAM_ERROR`` is set, and the job still ends, when a lane's four keep bits
differ (such a lane is taken as empty), when a block has more than 256 keys (the rest are dropped) or when
``in_tuser`` differs from the block type that the order gives. A block with
fewer keys than the configured lengths imply is taken as that short block.

Egress stream
-------------

A pair is 64 bits, ``{outer OID[31:0], inner OID[31:0]}``, with the outer OID
in the upper half. A beat carries two pairs, the older one in
``out_tdata[63:0]``.

=====================  ===============  ==============  =========================
beat                   ``out_tkeep``    ``out_tlast``   data
=====================  ===============  ==============  =========================
two pairs              ``16'hFFFF``     0 or 1          both halves
last beat, one pair    ``16'h00FF``     1               ``out_tdata[63:0]``
job without pairs      ``16'h0000``     1               undefined
=====================  ===============  ==============  =========================

Every job ends with exactly one beat with ``out_tlast`` high, and only the
last beat of a job can carry a single pair. Pair order is the one in
*Pipal-TJA specification*, section Output order. ``out_tdata[127:64]`` is undefined in a beat with
``out_tkeep = 16'h00FF``.

Ring frames
-----------

A frame has six bytes. ``ring_*_first`` is high on byte 0 alone and
``ring_*_last`` on byte 5 alone.

======  ====================================================================
byte    content
======  ====================================================================
0       header: bit 7 ``WRITE``, bit 6 ``DONE``, bit 5 ``ERROR``, bit 4
        reserved (passed on unchanged), bits 3:0 ``HOP``
1       register address
2 .. 5  data, least significant byte first
======  ====================================================================

The host sends a frame with ``DONE = 0``, ``ERROR = 0`` and ``HOP`` set to the
position of the target copy on the ring (0 for the first). Each node receives
a whole frame before it sends any byte of it, and then sends it on as follows.

=====================================  =========================================
frame as received                      frame as sent on
=====================================  =========================================
``DONE = 1``                           unchanged
``DONE = 0``, ``HOP > 0``              ``HOP`` decremented, rest unchanged
``DONE = 0``, ``HOP = 0``, read        ``DONE = 1``, data = register value;
                                       ``ERROR = 1`` and data 0 for an
                                       unknown address
``DONE = 0``, ``HOP = 0``, write       ``DONE = 1``, data unchanged; the
                                       register is written, or ``ERROR = 1``
                                       and nothing is written if the address
                                       is unknown or read-only or the write
                                       is refused
=====================================  =========================================

A frame whose last byte comes before byte 5, or that has a sixth byte without
``ring_in_last``, is malformed. The node discards it and everything up to the
next byte with ``ring_in_first``. A byte with ``ring_in_first`` always starts
a new frame, and a partial frame before it is discarded. A byte without
``ring_in_first`` that does not continue a frame is discarded, with every byte
up to the next byte with ``ring_in_first``. Discarded bytes are not sent on.

Frames leave a node in the order they arrived. The node holds one frame:
``ring_in_ready`` is low from the frame's last byte until its own copy of the
frame has left, and it is high again from the edge that transfers the last
byte of that copy. A byte is sent no earlier than the cycle after the frame
was complete. A frame for this node is executed, and a read samples its
register, at the second ``ring_clk`` edge after the edge that takes the
frame's last byte. The latency table in section Latency across the clocks
counts from this execution.

Registers
---------

Every register is 32 bits. Unused bits read as 0 and are ignored on writes.

=======  ===============  ======  ==============================================
address  name             access  content
=======  ===============  ======  ==============================================
0x00     ``CTRL``         W       bit 0 ``START``: request a job; reads as 0
0x01     ``STATUS``       R       see below
0x02     ``OPERATOR``     RW      bits 2:0 ``OP``, bit 3 ``SIGNED``
0x03     ``FILTER_LO``    RW      lowest inner key that passes the filter
0x04     ``FILTER_HI``    RW      highest inner key that passes the filter
0x05     ``OUTER_BASE``   RW      OID of the first outer key
0x06     ``INNER_BASE``   RW      OID of the first inner key
0x07     ``OUTER_LEN``    RW      keys in the outer relation
0x08     ``INNER_LEN``    RW      keys in the inner relation
0x09     ``PAIR_COUNT``   R       pairs sent by the last finished job
0x0A     ``CYCLE_COUNT``  R       ``core_clk`` cycles from start to last beat
                                  of the last finished job, see below
0x0B     ``STALL_COUNT``  R       cycles of the last finished job in which the
                                  global stall was asserted, see below
0x0C     ``ID``           R       ``{8'h54, 8'h4A, GRID_ROWS[7:0], REVISION}``,
                                  fields below
=======  ===============  ======  ==============================================

``CYCLE_COUNT`` and ``STALL_COUNT`` count the ``core_clk`` edges after the
edge at which the job starts, up to and including the edge that transfers the
``out_tlast`` beat; ``STALL_COUNT`` counts those at which the global stall was
asserted.

``OP`` codes: 0 EQ, 1 NE, 2 LT, 3 LE, 4 GT, 5 GE; the predicate is
``outer OP inner``. Code 6 is ANY from release 1.4 on: every valid outer key
pairs with every inner key that passes the filter (``FILTER_LO <= key <=
FILTER_HI`` in the job's signedness), in the usual order, which makes a
filtered cross product. Releases 1.0 to 1.3 match nothing on code 6, and code
7 matches nothing in every release. ``SIGNED = 1`` compares keys and filter
bounds as two's-complement numbers.

A host can tell the releases apart by ``ID``'s ``REVISION``:

=======  ==========  ============================================================
release  REVISION    behaviour
=======  ==========  ============================================================
1.0      ``8'h01``   codes 0 to 5; a core reset can lose the counter copies at
                     ring periods of 16 ns and more
1.1      ``8'h02``   as 1.0, with the whole ring period range of 4 to 40 ns
1.2      ``8'h02``   release 1.1 at 1.4 GHz
1.3      ``8'h02``   release 1.1 in the compact outline
1.4      ``8'h03``   release 1.3 with code 6 ANY, a metal-only change
1.5      ``8'h03``   release 1.4's behaviour in a new layout for lower power
1.6      ``8'h04``   release 1.5 with the counter copies kept across a core
                     reset that closely follows a job end
=======  ==========  ============================================================

In releases 1.0 to 1.5 a core reset clears the core's counters, and one that
starts within about two ``ring_clk`` periods after a job end's snapshot toggle
reaches the ring can leave ``PAIR_COUNT``, ``CYCLE_COUNT`` and ``STALL_COUNT``
at 0, or at a mix of old and cleared bits if the reset meets the ring's copy,
at every ring period. Release 1.6 keeps them (section Resets).

The configuration registers (0x02 to 0x08) are not reset by either reset.
They hold no defined value at power-up, so the host writes all of them before
the first start.

``ID`` fields:

=====  ======================================================================
bits   content
=====  ======================================================================
31:24  ``8'h54`` (ASCII ``T``)
23:16  ``8'h4A`` (ASCII ``J``)
15:8   ``GRID_ROWS``, the rows of the grid (9 in the released macro)
7:0    ``REVISION``, ``8'h04`` in release 1.6, ``8'h03`` in releases 1.4 and 1.5, ``8'h02`` in releases 1.1 to 1.3, ``8'h01`` in release 1.0
=====  ======================================================================

``STATUS`` bits:

===  ===================  ======================================================
bit  name                 meaning
===  ===================  ======================================================
0    ``BUSY``             a job runs
1    ``DONE``             the last job ended; cleared when the next starts
2    ``START_PENDING``    a start request is in its handshake
3    ``CORE_IN_RESET``    the core domain is in reset
4    ``CORE_RESET_SEEN``  the core was reset since the last accepted ``START``
                          write
5    ``STREAM_ERROR``     the current or last job saw a malformed stream;
                          cleared when the next starts
===  ===================  ======================================================

``BUSY``, ``DONE``, ``STREAM_ERROR`` and ``CORE_IN_RESET`` cross from the core
domain one bit each, so they follow the core's state by up to two ``ring_clk``
cycles and one ``core_clk`` cycle. Section Latency across the clocks gives
the bounds.

Running a job
-------------

1. Write ``OPERATOR``, ``FILTER_LO``, ``FILTER_HI``, ``OUTER_BASE``,
   ``INNER_BASE``, ``OUTER_LEN`` and ``INNER_LEN``.
2. Write ``CTRL`` with ``START`` = 1. ``START_PENDING`` is set, and ``BUSY``
   follows once the core has taken the configuration.
3. Send the key blocks on the ingress stream and take the pairs from the
   egress stream. The two streams are independent, and egress may be stalled
   at any time.
4. The job ends when the beat with ``out_tlast`` has been transferred. Then
   ``BUSY`` falls, ``DONE`` rises and the counters hold the job's figures.

Where requests meet
-------------------

=============================================  ================================================
case                                           outcome
=============================================  ================================================
``START`` while a job runs                     held pending, taken when the job ends
``START`` while a start is pending             refused, frame returns ``ERROR = 1``
configuration write while a start is pending   refused, frame returns ``ERROR = 1``, value kept
configuration write while a job runs           accepted, applies to the next job
two frames to one register                     executed in ring order
read of a counter during a job                 returns the last finished job's figure
ingress block while its bank is still read     ``in_tready`` low until the bank is released;
                                               never a read and a write of one bank together
pair buffer word                               read only after both halves are written;
                                               never read and written in the same cycle
two pairs for one egress beat                  older pair in ``out_tdata[63:0]``
last pair of a job                             held until the job end is known, then sent
                                               with ``out_tlast``
=============================================  ================================================

Latency across the clocks
-------------------------

``ring_clk`` may run at any period from 4 ns (250 MHz) to 40 ns (25 MHz), so a
chip can clock the ring from a slow reference, for example during bring-up.
Every cycle must lie in that range, also while the chip slows or divides the
clock. The upper bound comes from short core resets and is derived in section
Resets, with the bound of release 1.0. Timing is signed off at 4 ns, and
*Pipal-TJA integration*, section Ring clock period, explains why that covers
the slower clocks.

Every signal that crosses between the clocks enters a two-flop synchroniser
(``tja_sync``), or is held still while a synchronised signal enables its
capture. The wire of a crossing takes at most one ``core_clk`` period
(833 ps), and the receiving side sees a change at the second edge of its own
clock after the change arrives. The table bounds each step from the edge that
starts it, leaving out the flops' apertures of a few tens of ps. The core's
share is a fixed number of ``core_clk`` cycles, so every bound stays the same
or shrinks in ``ring_clk`` cycles as the ring period grows.

================================  ==========================================  =========================  =======  ========
from                              until                                       at most                    at 4 ns  at 40 ns
================================  ==========================================  =========================  =======  ========
``START`` executed by the ring    the core captures the configuration and     4 ``core_clk`` cycles      3.3 ns   3.3 ns
                                  starts the job
``START`` executed by the ring    ``BUSY`` reads 1                            2 ``ring_clk`` and         12.2 ns  84.2 ns
                                                                              5 ``core_clk`` cycles
``START`` executed by the ring    ``START_PENDING`` reads 0                   5 ``ring_clk`` and         28.3 ns  208.3 ns
                                                                              10 ``core_clk`` cycles
a status bit changes in the core  the ring reads the new value                2 ``ring_clk`` and         8.8 ns   80.8 ns
                                                                              1 ``core_clk`` cycle
last beat of a job transferred    ``BUSY`` reads 0 and ``DONE`` 1             2 ``ring_clk`` and         9.7 ns   81.7 ns
                                                                              2 ``core_clk`` cycles
last beat of a job transferred    the counter copies hold the job's figures   4 ``ring_clk`` and         17.7 ns  161.7 ns
                                                                              2 ``core_clk`` cycles
last beat of a job transferred    a ``START`` pending behind the job starts   4 ``ring_clk`` and         21.0 ns  165.0 ns
                                  the next one                                6 ``core_clk`` cycles
the core takes a reset            ``CORE_RESET_SEEN`` reads 1                 3 ``ring_clk`` and         12.8 ns  120.8 ns
                                                                              1 ``core_clk`` cycle
================================  ==========================================  =========================  =======  ========

The first row holds when the core is idle. A ``START`` written during a job
stays pending until the ring has taken that job's counters, because the core
starts a job only once the copy is done, so the next job follows the last
beat by up to 21 ns at 4 ns and 165 ns (198 ``core_clk`` cycles) at 40 ns.
Counted in ``ring_clk`` cycles from the last beat, ``DONE`` reads 1 within 3
and the counters hold the job's figures within 5, at every period from 4 to
40 ns.

The configuration is captured correctly at any ring period, because writes to
it are refused from the ``START`` write until ``START_PENDING`` reads 0. What
the ring keeps across a core reset depends on the period through the length of
the core's reset flag, and what it does after its own reset is counted in
``ring_clk`` cycles alone (section Resets).

Resets
------

Each reset acts on its own domain alone. Its two-flop synchroniser asserts
the domain's reset after the second rising edge of the domain's clock that
sees the pin low, so registers take the reset at the third edge, and releases
it in the same way after the pin rises. The clock must run throughout, and the
pin must stay low for at least four cycles of that clock.

The ``ring_clk`` period must not exceed 40 ns, or the ring can miss a short
core reset. The core keeps its reset flag high for 127 core cycles after its
reset ends (``reset_hold`` in ``tja_cdc``). A four-cycle pulse on
``core_rst_n`` is seen low on at least three ``core_clk`` edges, even when both
of its ends fall in the aperture of the synchroniser's first flop, so the flag
lasts at least 130 core cycles, 108.3 ns. The ring takes the cleared snapshot
toggle without copying the counters only while it sees the flag, so it must
still sample the flag one ``ring_clk`` edge after the edge that captures the
toggle. That edge comes at most two ring periods after the toggle arrives, and
the toggle may arrive up to one core period (833 ps, the budget of a crossing)
after the flag. With about 50 ps for the apertures of the two capture flops,
the flag must outlast two ring periods by 0.9 ns, which holds up to a period
of (108.3 - 0.9) / 2 = 53.7 ns. The 40 ns rule keeps 13.7 ns of margin.
Beyond the limit the ring can copy the counters on the toggle that a short
core reset clears. They then hold the last finished job's figures, or, after
a reset in the middle of a job, that job's counts up to the reset.
``CORE_RESET_SEEN`` needs less, since the flag only has to
span one ``ring_clk`` edge, which holds up to a period of about 108 ns.

A core reset does not change the core's counters; only a start clears them.
When a job's ``out_tlast`` beat is transferred shortly before a core reset,
the ring either copies that job's figures, if it caught the job end's snapshot
toggle before it saw the flag, or takes the toggle without a copy and keeps
the figures it held. No start clears the counters before that copy: the core
arms only once its flag has fallen, at least 108.3 ns after the reset, and the
ring copies two ring periods after the edge at which it last sampled the flag
low. This holds at every ring period from 4 to 40 ns.

Release 1.0 stretched the flag by 31 core cycles (a 5-bit ``reset_hold``), so
its flag lasted at least 34 core cycles (28.3 ns). The same reasoning gave a
limit of 13.7 ns, and the ``ring_clk`` period was bounded at 12 ns (83.3 MHz).

Core reset alone
~~~~~~~~~~~~~~~~

===========================  =================================================================
item                         outcome
===========================  =================================================================
``in_tready``                low from the third ``core_clk`` edge after ``core_rst_n`` falls
                             until a job starts after the reset; a beat transferred before
                             that edge is discarded
``out_tvalid``               low from the same edge; a beat not yet transferred is lost,
                             and the aborted job sends no ``out_tlast``
running job                  aborted; its keys and pairs are lost; the core counters stop
                             and keep their counts, which are never copied, until the
                             next start clears them
DMA                          must be reset with the core and must not send the rest of the
                             aborted job
ring                         keeps running; ``CORE_IN_RESET`` and ``CORE_RESET_SEEN`` read 1,
                             ``BUSY`` and ``DONE`` read 0; counter copies keep their values,
                             or take the figures of the job whose ``out_tlast`` beat was
                             transferred before the reset took hold, and hold either once
                             ``CORE_IN_RESET`` reads 0;
                             after a reset of a few core cycles ``CORE_IN_RESET`` is 1 for
                             only about 109 ns (27 ``ring_clk`` cycles at 250 MHz, 2 or 3 at
                             25 MHz), so only ``CORE_RESET_SEEN`` is sure to be seen; in
                             release 1.0 this was about 29 ns (7 cycles at 250 MHz)
pending ``START``            dropped, never started; ``START_PENDING`` reads 0 within 5
                             ``ring_clk`` and 12 ``core_clk`` cycles after the later of the
                             ``START``'s execution and the third ``core_clk`` edge after
                             ``core_rst_n`` rises
``START`` during the flag    dropped in the same way if the core has not armed yet, see below
first cycle after reset      ``in_tvalid`` high is not taken (no job runs); a ``START``
                             executed once ``CORE_IN_RESET`` reads 0 runs a normal job
===========================  =================================================================

After a core reset the core echoes every start request as its acknowledge,
without starting a job, until it arms. It arms one core cycle after its flag
falls, 129 core cycles after its reset ends (33 in release 1.0), provided the
request is low. A ``START`` that the ring executes while it still reads
``CORE_IN_RESET`` as 1 is therefore dropped like a pending one, unless the core
has armed in the flag's last ``ring_clk`` cycles, in which case it runs. Either
way ``CORE_RESET_SEEN`` still reads 1 after it. Once ``START_PENDING`` reads 0,
``BUSY`` and ``DONE`` at 0 with ``CORE_RESET_SEEN`` at 1 tell the host that the
``START`` was dropped and must be written again. In release 1.1 this window is
about 109 ns long, against about 29 ns in release 1.0.

Ring reset alone
~~~~~~~~~~~~~~~~

===========================  =================================================================
item                         outcome
===========================  =================================================================
``ring_in_ready``,           low from the third ``ring_clk`` edge after ``ring_rst_n`` falls
``ring_out_valid``           until the third edge after it rises; a frame held in the node is
                             lost, and a frame cut at the input is discarded downstream when
                             the next first byte arrives
after the reset              bytes are dropped up to a byte with ``ring_in_first``; a frame
                             offered in the first cycle after the reset is taken once
                             ``ring_in_ready`` rises, and executed
configuration registers      keep their values
``CORE_RESET_SEEN``          cleared; reads 1 again only once the ring sees the core's reset
                             flag, so after a power-up in which the ring leaves reset after
                             the core's flag has fallen it reads 0
counter copies               read 0 until the next job end; for 3 ``ring_clk`` cycles after
                             the reset the ring takes the snapshot toggle without a copy,
                             which covers the toggle's own synchroniser, so a job end that
                             reaches the ring after the reset is copied as usual
running job                  continues with its captured configuration; both streams go on
start request                dropped if the core has not sampled it; otherwise the job runs
===========================  =================================================================

Test pins
---------

In the functional mode ``scan_en`` and ``scan_mode`` are 0 and ``scan_in`` is
ignored. In shift mode both are 1 and both clocks run at 200 MHz. Chain ``k``
runs from ``scan_in[k]`` to ``scan_out[k]``; chains 0 to 14 are clocked by
``core_clk`` and chain 15 by ``ring_clk``. Every stage inverts. The chain
lengths and orders are written by the flow into the scan report.
