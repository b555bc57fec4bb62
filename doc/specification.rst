=====================================
Message Buffer Manager Specification
=====================================

1 Design
========

The message buffer manager (MBM) terminates the eight inbound link channels
of a 16-socket coherence node controller. It sorts their messages into three
virtual networks (request, forward and reply), buffers them without
deadlock, and dispatches them to the adjacent protocol engine at two flits
per cycle. The block is built in ASAP7 for 900 MHz at the SS corner
(0.63 V, 100 C).

The design has two levels. The port partition ``mbm_port`` is hardened once
and placed eight times (``u_port0`` to ``u_port7``). The top level
``mbm_top`` contains the arbiter, the crossbar, the spill engine and the APB
register block, and places the eight partitions around a central spine.
Pins, cycle rules and registers are specified in the MBM Interface
Specification. Integration rules and delivered views are given in the MBM
Integration Notes.

1.1 Levels and sizes
--------------------

The planned sizes of the two levels are listed below. The planned cell
counts were estimates until the first synthesis, and the plan was then
corrected to the synthesized counts at look-ahead depth 6, the top of its
accepted range (section 2.3). Cells are standard cells without the SRAMs.

============  =========  ================  ======================  =====================
Level         Instances  Cells (estimate)  Cells (synthesized)     Macros
============  =========  ================  ======================  =====================
``mbm_port``  8          22,000 each       17,113 each             4 ``fakeram_256x64``
``mbm_top``   1          16,000 (own)      17,882 (own)            8 partitions
Total                    about 192,000     154,786                 32 SRAMs
============  =========  ================  ======================  =====================

1.2 Partition units
-------------------

The partition contains the five units below.

===================  ==========================================================
Unit                 Function
===================  ==========================================================
``mbm_ingress``      Link receive register at the pins, network decode, link
                     credits per network, reply slot allowance, flit-error
                     and credit-drop pulses (section 12.1)
``mbm_queue_store``  Two banks of two ``fakeram_256x64``, regions per
                     network, bank scheduler, entries kept until commit
``mbm_lookahead``    Look-ahead buffer per network in flops, empty-queue
                     bypass, head and next-entry outputs, refill buffer
``mbm_backoff``      Retry count and backoff timer of a blocked request, NAK
                     or spill decision, spill count per source, source FIFO
``mbm_egress``       NAK formation and the egress channel with its credit
===================  ==========================================================

1.3 Top units
-------------

The top contains the four units below and the eight partitions.

================  =============================================================
Unit              Function
================  =============================================================
``mbm_arbiter``   Age matrices over the 16 request and forward queues and the
                  8 reply queues, spill selection, reply slot pool
``mbm_crossbar``  One slice per partition column, OR chains to the two
                  dispatch output FIFOs and to the spill engine, outcomes
``mbm_spill``     Spill rings in memory, AXI4 master, refill bus
``mbm_apb_regs``  APB slave on ``pclk``, register storage on ``clk``,
                  sticky STATUS bits with ``CREDIT_OVERRUN`` as bit 7
                  (section 12.1)
================  =============================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``mbm_sram_256x64``, ``mbm_clock_gate``, ``mbm_sync`` and
``mbm_reset_sync``. Parameters and field positions are defined once, in
``mbm_pkg``.

2 Data Flow
===========

2.1 Queue store
---------------

Each bank is two ``fakeram_256x64`` side by side (bits 63:0 and 127:64)
with shared address and control. A bank holds 256 flits and the store 512.
The store is divided into a request region of 192 entries, a forward region
of 128 and a reply region of 192. Entry i of a region is placed in bank
i mod 2, so a burst of writes and a refill of the look-ahead use both
banks.

Each region has a write pointer, a read pointer and a land pointer, which
marks the next entry that the look-ahead takes. The request region also has
a commit pointer at its oldest uncommitted request, and a rewind sets the
request read and land pointers to it. A pointer holds the entry index and a
wrap bit that toggles each time the index returns to 0. A region holds
unread entries whenever its read and write pointers differ in either field,
so a full region (equal indices, different wrap bits) is read like any
other.

Each bank is single-port and makes one access per cycle. An ingress write
wins over every read of the same bank. Reads that a look-ahead needs below
its depth (demand reads) go ahead of reads that only fill its in-flight
budget (spare reads). Among reads of one kind, the network that read a bank
last goes behind the other two on that bank. The order is kept in three
bits per bank, one for each pair of networks, and resets to request,
forward, reply. A demand read therefore loses its bank to at most one read
of each other network. Because each write pointer alternates between the
banks, ingress writes hold one bank for at most three cycles in a row. A
demand read is issued by its eighth cycle of asking for its bank unless a
drop or a rewind of its network cancels it. This bound is proved for the
store alone (``make formal-store``), and no smaller one holds.

An entry is freed only when its message has left for good. A forward or a
reply is committed at its grant. A request is committed when the protocol
engine accepts it, when it is NAKed, or when it is handed to the spill
engine.

2.2 Look-ahead buffer
---------------------

Each network has a look-ahead buffer of ``LOOKAHEAD_DEPTH`` entries in
flops. Entry 0 drives the head outputs directly. An arriving flit is written
into the look-ahead in the cycle after the receive register when the buffer
has room and no older entry of its network is in the store. Refill reads
from the store are issued at the grant, not at the pop, against an in-flight
budget per network that covers the whole loop from grant to loaded entry.
The bank read-data registers count as look-ahead space, and
``head_*_next_valid`` includes them. One queue can therefore stream one
flit per cycle from the store at any depth from 2 to 6. The depth only sets
how many network switches and bank conflicts in a row pass without a bubble.

The pop drives the look-ahead entries through data-side multiplexers and
never through clock-gate enables. An ICG enable would add its setup and
early gated clock (60 to 90 ps) to the grant-to-pop path of section 8.3.

2.3 Look-ahead depth
--------------------

The depth moves the partition size more than any other parameter. Each step
of depth adds 387 flops per partition (three networks of 129 bits) with
their input multiplexers. The accepted range is 2 to 6, and dispatch
throughput holds across it (section 2.4). The depth is chosen as the value
whose first synthesis comes nearest to 22,000 cells per partition.

The first synthesis of the partition at each depth gave the counts below
(slow corner, registers kept, 1.111 ns, without the four SRAMs). The run is
recorded in the partition sizing record under runs/.

=====  ==============  ==============  ======================
Depth  Cells           Area (um2)      Flops
=====  ==============  ==============  ======================
2      9,624           1,519.6         2,970
3      11,324          1,729.3         3,354
4      12,783          1,942.7         3,738
5      14,806          2,165.2         4,122
6      15,791          2,374.2         4,506
=====  ==============  ==============  ======================

No depth reaches the estimate of 22,000 cells, so the depth is set to 6,
the nearest. The partition stays about 28% below the estimate with its
function complete. The NAK payload, added later, brought the depth-6
partition to 17,113 standard cells and 5,124 flops at synthesis (17,117
instances with the four SRAMs).

2.4 Dispatch throughput
-----------------------

The top sustains two flits per cycle of dispatch, one on each channel, when
both channels are ready and all ports have traffic. Each channel grants one
queue per cycle. The grant is registered at the die centre, and a queue
granted in one cycle requests in the next with ``head_*_next_valid``, so
one queue can win back to back. A channel grants only when its dispatch
FIFO has room for all flits already in flight to it. The sustained workload must measure at least 1.99 flits per
cycle, and the two-stream case (one request queue and one reply queue, each
fed from the store) must reach the same figure at depths 2 and 6.

2.5 Latency
-----------

A flit that arrives at an empty queue without contention passes the five
register edges below.

====  ==================================  ==============================
Edge  Register loaded                     Location
====  ==================================  ==============================
1     Link receive register               Partition, at the link pins
2     Look-ahead entry 0 (bypass)         Partition, spine side
3     Grant and age matrix                Top, die centre
4     Crossbar slice register             Top, under the column
5     Dispatch output register            Top, west end of the spine
====  ==================================  ==============================

The flit is valid on the dispatch pins 5 cycles after it was valid on the
link pins. The limit is 6 cycles, so one more register stage is allowed in
the crossbar chain if placement needs it.

A reply slot is freed at the reply's grant in cycle g. The pool count and
the chosen port's slot grant are registered at the end of g, the port's
allowance at the end of g+1 and its request credit at the end of g+2. The
credit is on the link pins in cycle g+3, 3 cycles after the grant against
the limit of 6. The allowance of each port is sized for this loop, which
crosses the spine between any two partitions. Neither latency can be
pipelined away. The reserved slot counts are sized for the slot loop, and
the protocol engine relies on the empty-queue latency.

3 Protocol Decisions
====================

The flow rules are specified in the MBM Interface Specification. Each
decision below closes a failing case recorded in the MBM Design Review.

Slot quota.
  One pool of 192 reply slots (one port's reply region) is kept at the top,
  so every outstanding reply fits at whichever port it arrives. A port can
  hold at most ``SLOT_QUOTA`` = 24 slots that no arrived request has used
  (8 x 24 = 192). An idle port therefore cannot keep slots that an active
  port needs.

Release input.
  A request that is completed without an inbound reply would hold its slot
  forever. The protocol engine returns such a slot with a pulse on
  ``dispatch_slot_release``.

Refill buffer ahead of the look-ahead.
  Refilled requests wait in a refill buffer of ``REFILL_DEPTH`` = 4 flits
  that is presented ahead of the request look-ahead. A full ring whose
  source is waiting to spill more therefore still drains, and the port
  keeps each refilled request until it commits, so a blocked refill can be
  replayed.

In-order SKIP.
  A failed spill write does not free its ring entry at once. The entry is
  freed by a SKIP beat when the refill pointer reaches it, so ring entries
  are always freed in ring order.

Source FIFO.
  The port keeps the source of every ring entry in ring order
  (``RING_MAX`` = 64 entries) and pops it when the entry's refill beat
  arrives. A refill read error lowers the count of the recorded source and
  never trusts the returned data. A refilled request that waits in the
  refill buffer carries its source in its own header, which was read
  without error.

Link ready.
  The link layer can leave reset later than the MBM. The port sends credit
  pulses only while ``link<p>_rx_ready`` is 1, and counts the credits that
  are due in the meantime, so no initial credit is lost.

Credit count.
  The port counts the credits that its partner holds from the registered
  pulse, so a credit counts from the cycle in which its pulse is on
  ``link<p>_rx_credit``. A flit in that cycle is accepted, and one in the
  cycle before is dropped as a credit overrun.

Spill count per source.
  The port counts the spilled requests of each source from the hand-off to
  the commit of the refilled request. A source with a non-zero count is
  marked, and each later request of it is spilled too, so it stays behind
  the earlier ones while other sources proceed. The spill enable gates only
  the spills of unmarked sources.

Epoch squash.
  A blocked request is restored as the head of its queue. The port rewinds
  the granted requests behind it and toggles its request epoch. Requests
  of the old epoch are discarded at the top before they reach the dispatch
  pins, and they are presented again in order.

4 Protocol Model Results
========================

The message protocol and the dispatch pipeline are model-checked in Murphi
before their RTL is written (``model/murphi/mbm_messages.m`` and
``model/murphi/mbm_dispatch.m``, run by ``make model``). Both are kept at
the smallest size at which requests collide.

The message model has two ports and two sources, a pool of 4 slots with a
quota of 2, and rings and refill buffers of 2 entries. The dispatch model
follows one port's request queue and the top cycle by cycle, with a
look-ahead of 2 entries and a dispatch FIFO of 4. Both check order per
source at dispatch, loss and duplication, deadlock and the draining of
every table.

4.1 Runs
--------

The correct models gave the results below in ``make model`` on 4 threads.

====================  ==========  =======  ==========
Model                 States      Time     Result
====================  ==========  =======  ==========
``mbm_messages.m``    5,841,177   75 s     No error
``mbm_dispatch.m``    697,338     34 s     No error
====================  ==========  =======  ==========

4.2 Counterexamples
-------------------

The same run checks the broken variants below on one thread, and each of
them fails as listed. The ``SPEC_`` variants restore a rule as it was first
written, so their counterexamples are faults that the models found in the
protocol. Their fixes are part of the design (MBM Interface Specification,
sections 12.3 to 12.5). The ``BUG_`` variants break the design on purpose.
Each counterexample is kept as a directed case in ``tests/cases/``.

=============================  ========  ================================================  =====================================
Variant                        Model     Failing case                                      Case
=============================  ========  ================================================  =====================================
``SPEC_POP_AT_COMMIT``         messages  A DROP arrives while a DATA entry waits, and      ``murphi_drop_source_fifo``
                                         lowers the count of the waiting entry's source
``SPEC_SPILL_IN_FLIGHT``       dispatch  A spill behind an uncommitted store request       ``murphi_spill_with_store_in_flight``
                                         frees the wrong store entry
``SPEC_SPILL_IN_REFILL``       dispatch  A spill grant decided in a DATA beat cycle        ``murphi_spill_grant_with_refill_beat``
                                         takes the refilled request
``SPEC_SPILL_BACK_TO_BACK``    dispatch  A second spill grant finds no valid head          ``murphi_spill_grant_back_to_back``
``SPEC_SPILL_AT_OUTCOME``      dispatch  A spill grant decided in a blocked outcome        ``murphi_spill_grant_with_outcome``
                                         cycle takes the rewound refilled request
``BUG_NO_QUOTA``               messages  The idle port holds more than its quota           ``murphi_slot_hoarding``
``BUG_RELEASE_AT_ARRIVAL``     messages  A reply on another port credits the wrong port    ``murphi_reply_other_port``
``BUG_CLEAR_AT_READ``          messages  A source is unmarked at the refill read, and      ``murphi_mark_during_refill_read``
                                         its next request passes the spilled one
``BUG_WRITE_ERROR_FREE``       messages  A write error frees its entry out of ring order   ``murphi_write_error_order``
``BUG_ENABLE_GATES_ALL``       messages  A marked source passes its spilled request        ``murphi_enable_cleared_marked``
                                         after the enable is cleared
``BUG_REFILL_BEHIND``          messages  A full ring with refills waiting behind a         ``murphi_full_ring_refill_first``
                                         marked head deadlocks
``BUG_NO_REFILL_COPY``         dispatch  A blocked refilled request has no copy            ``murphi_blocked_refill_replay``
``BUG_NO_EPOCH``               dispatch  A squashed request is accepted before the         ``murphi_squash_by_epoch``
                                         blocked one
``BUG_TAKE_STALE_GRANT``       dispatch  A grant taken with a blocked outcome reorders     ``murphi_grant_with_blocked_outcome``
                                         one source
``BUG_NEXT_VALID_EARLY``       dispatch  A back-to-back grant takes a marked source's      ``murphi_next_valid_marked``
                                         request ahead of its spilled one
=============================  ========  ================================================  =====================================

4.3 Decisions
-------------

The models fixed the following points that the protocol had left open.

1. The order of NAKs against dispatched flits is free. A write-error NAK is
   sent at once and can reach its source before an older request of that
   source is dispatched.
2. The spill of a fresh request at its retry limit is decided at its blocked
   outcome. The request is spilled even if the enable is cleared before its
   spill grant.
3. The NAK beat of a failed write comes before the SKIP beat of its entry.
4. During backoff neither ``head_req_valid`` nor ``spill_valid`` is 1.
5. The store and the refill buffer each keep the attempt count of their
   oldest entry, and after a rewind the refill buffer is presented first. A
   blocked store request can therefore follow refilled requests of other
   sources.
6. A stale request is discarded as it moves from the crossbar slice into the
   dispatch FIFO, and stale FIFO entries are purged when the epoch toggles,
   so the dispatch output register never holds one.

4.4 Left out
------------

The models leave out forwards, the reply and egress link credits, bank
timing, and the other 23 arbiter queues, for which the dispatch model
allows a choice of another queue in any cycle. The message model keeps one
granted request in flight per port, and several in-flight requests are
covered by the dispatch model. Resets, APB accesses and the register map
are not modelled and are covered by the testbench runs.

5 Clocks, Resets and Modes
==========================

5.1 Clocks and modes
--------------------

The clock and mode names below are fixed, and the sign-off limits use them.

===========  =====================================  =====================================
Name         Kind                                   Value
===========  =====================================  =====================================
``clk``      Core clock                             1.111 ns (900 MHz) in ``func``,
                                                    10 ns in ``shift``
``pclk``     APB clock, asynchronous to ``clk``     10 ns in both modes
``rst_n``    Core reset, active low                 Asynchronous assertion, release
                                                    synchronized to ``clk``
``presetn``  APB reset, active low                  Asynchronous assertion, release
                                                    synchronized to ``pclk``
``func``     Functional mode                        ``scan_en`` = 0, ``test_mode`` = 0
``shift``    Scan shift mode                        ``scan_en`` = 1, ``test_mode`` = 1
===========  =====================================  =====================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks. Timing
is signed off at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 5% OCV
derates, early and late, on cells and nets. The SRAM has only a typical
timing view, so it is derated by 10%, and figures that rest on it are
estimates.

5.2 Resets
----------

The release of ``rst_n`` is synchronized by ``mbm_reset_sync`` and then
passes a pipelined synchronous reset tree, with one register stage per
partition at the top. The partition's ``rst`` input is therefore synchronous
and active high. The core logic uses only synchronous resets, so all flops
except the two reset synchronizers map to scan flops. In the ``shift``
mode ``test_mode`` bypasses the synchronizers.

The reset tree clears the output flops two ``clk`` edges after the root
stage of the tree rises, and ``rst_n`` may rise again before then. Each
output that must be 0 from the fall of ``rst_n`` until the internal reset
ends is therefore the AND of its flop and an enable:
``dispatch_req_valid``, ``dispatch_rsp_valid`` and the five AXI4 handshake
outputs at the top, and ``link_tx_valid`` and ``link_rx_credit`` in each
partition, which takes its enable on the ``rst_n`` pin of its spine edge
beside ``rst``. Each enable is the AND of ``rst_n`` and a signal that is 1
once the reset has run its course: the synchronizer's second stage, taken
without the test bypass, with the root stage inverted. It is 0 from the
fall of ``rst_n`` whatever the length of the pulse, and rises with the
fall of the root stage, at an edge that clears every output flop. Each
load has its own AND gate (``mbm_reset_gate``, a kit cell) placed beside
it.

The path from ``rst_n`` through these gates has no register and is bounded
to one core period, as an asynchronous input. The paths from the second
stage and the root stage to the outputs have two cycles in ``func``,
because each of them changes while another input of the gate holds it
closed. The root stage rises while the second stage is 0, the second
stage releases while the root stage is 1, and the root stage falls while
the output flops are cleared. Assertions in ``mbm_top`` check the first
and third conditions at every edge of every bench run.

A core reset alone empties all queues, rings and credit counts and the
reply slot pool, and returns the registers to their defaults. APB accesses
complete with an error until it ends, and flits received during it are
dropped. The link partners and the memory port are reset by the same
``rst_n`` and restart from zero credits and no outstanding transaction.

An APB reset alone resets only the APB slave and the clock-domain handshake.
The registers keep their values and traffic continues.

No port accepts a transfer while the logic behind it is in reset. The
cycle-level behaviour of each reset is given in the MBM Interface
Specification.

5.3 Scan
--------

Full scan is used at both levels. Chains never mix clock domains and hold
at most 2,000 flops each. The scan flop of the kit has only an inverted
output, so data inverts along a chain and the shift check allows for it.
The chains are allocated as below.

============  ==============  ========================  ======================
Level         Clock domain    Chains                    Flops (synthesis)
============  ==============  ========================  ======================
``mbm_port``  ``clk``         4 (``scan_in[3:0]``)      5,124
``mbm_top``   ``clk``         4 (``scan_in[35:32]``)    6,149
``mbm_top``   ``pclk``        1 (``scan_in[36]``)       86
============  ==============  ========================  ======================

The partition's flops are led by the look-ahead at depth 6 and the refill
buffer, and its four chains hold under 1,300 flops each. The top's four
``clk`` chains hold about 1,540 flops each. Partition chain c of port p is
reached through ``scan_in[4p+c]`` and ``scan_out[4p+c]``. Chains are
stitched by location after the first global placement and do not end on the
first stage of a synchronizer. The spare flops of section 11 join the
chains of their domain and are not counted in the table.

5.4 Clock gating
----------------

Clock gates are placed only through ``mbm_clock_gate`` (an ICG whose test
enable is ``scan_en``). They are used on wide storage registers whose
enable is not on a critical path: the refill buffer entries, the dispatch
FIFO entries, the spill write buffers, the bank write-data registers and
the register file. The look-ahead entries and head registers are not
gated (section 2.2).

6 Floorplan
===========

6.1 Partition area
------------------

Utilization is counted as standard cells, taps and macros over the core on
the routed layout. Scan replacement, the clock tree, timing repair and the
hold buffers at the SRAM inputs add 8 to 24% to the cell area after
synthesis. Scan replacement alone adds 0.073 um2 per flop
(``SDFHx1`` against ``DFFHQNx1``), which is about 255 um2 or 9% for the
3,500 flops of section 5.3. The core is therefore sized from the
expected routed area, with the middle of that range, as shown below.

===============================================  ===========
Item                                             Area (um2)
===============================================  ===========
Cells at synthesis, 22,000 of about 0.13 um2     2,900
Growth after synthesis, 16%                      464
Tap cells                                        131
Four macros of 16.72 x 42 um                     2,809
Expected routed area                             6,304
Core at 56% utilization                          11,257
===============================================  ===========

A core of 150 x 75 um (11,250 um2) has the required ratio of about 1:2.
It gives 56.0% at 16% growth, 54.0% at 8% and 58.1% at 24%. The outline was
derived again from the first routed partition and is fixed since RTL freeze
(section 6.6). The routed partition must
reach at least 55.0% and stay at or below 56.0%, with its spare cells
counted (section 11.4).

6.2 Partition outline and macros
--------------------------------

The partition is described here as placed in the north row, with its link
edge on the north and its spine edge on the south. Its long side faces the
spine.

Bank 0 is placed in the north-west corner and bank 1 in the north-east
corner, flush with the core edges. The SRAM has its pins on its west side,
so the west macro of each bank is mirrored about the y axis (MY) and the east
macro is placed R0. The two macros of a bank then face each other across a
16 um channel that holds the bank's address and data registers. A bank is
16.72 + 16 + 16.72 = 49.44 um wide and 42 um tall.

The banks leave 150 - 2 x 49.44 = 51.12 um between them, in which the
ingress, backoff and egress logic is placed under the link pins. Below the
banks a band of 75 - 42 = 33 um along the spine edge holds the look-ahead
buffers and the head output registers. Read data leaves each bank channel
southward into this band without passing around a macro corner.

6.3 Partition pins
------------------

The link edge carries 263 pins and the spine edge 576, of which eight are
the spare ports of section 11.6. The link pins stand
in the middle third of the north edge, above the gap between the banks.
The spine pins are spread along the south edge above the look-ahead band,
with the clock pin at its centre. The pin density on each edge is derived
below.

===========  ======  ==============  ===========  ===========================
Edge         Pins    Length (um)     Pitch (um)   M5 tracks per pin (48 nm)
===========  ======  ==============  ===========  ===========================
Link         263     50              0.19         4
Spine        576     150             0.26         5.4
===========  ======  ==============  ===========  ===========================

6.4 Top outline
---------------

The die is a rectangle. The north row holds ports 0 to 3 and the south row
ports 4 to 7, from west to east. ``mbm_port`` is placed R0 in the north row
and mirrored about the x axis (MX) in the south row, so its link edge faces
the die edge and both rows keep the same pin order from west to east.

The spine between the rows holds the top logic. Each crossbar slice stands
under its column, so only the two dispatch chains, the spill chain, the
refill bus and the arbitration and configuration signals run along the
spine. About 625 wires cross its centre. The dispatch output stage and the
APB block are at the west end, the arbiter at the die centre, and the spill
engine with the AXI registers at the east end.

The spine height is set by the horizontal signal tracks, because the top's
cells fill only 11 to 20% of it. The horizontal signal layers of the top
are M2 (36 nm pitch, mostly taken by the cells), M4 (48 nm) and M6 (64 nm).
Over the partitions the top has only M7, so every wire along the spine
stays within it. The long buses and the local wiring of the arbiter and
the crossbar put about 1,160 wires across the die centre.

The die outline follows from the partition outline. Channels between
partitions are 6.26 um wide and carry only power and, between ports 1 and
2, the clock trunk. The margins at the die edges are 9.94 um on the west
and 10.15 um on the east, where the dispatch, APB and AXI pins escape into
the spine, and 5.94 um on the north and south, where the link wires run
straight to the partition pins. All stay within the limit of 12 um for
plain top channels.

The spine was planned at 35 um, overflowed in the first global routes and
was built at 70.2 um in release 1.0. Release 1.1 sets it at 46.17 um, the
largest height that meets the outline limit of section 6.6 at the same
width. Three changes made room for it.

* The spine's power grid joins its rails to the M9 straps through M3 and
  M8 straps (section 6.5). The via stacks of release 1.0, one on every
  rail under each M9 strap, held 93% of the global route's overflow.
* The side-edge pins stand six tracks apart on both M4 and M6, so the
  dispatch field (262 pins) fits within the spine and 280 of the 394 AXI4
  pins do. The other 114 stand beside ports 3 and 7 in the east margin.
* An inclusive placement region holds the AXI4 output registers in the
  last 30 um of the spine and in the east margin beside it.

The as-built floorplan of release 1.1 is given below.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Die                             665.28 x 217.89 um
South row (ports 4 to 7)        y = 5.94 to 85.86 um, MX
Spine                           y = 85.86 to 132.03 um (46.17 um)
North row (ports 0 to 3)        y = 132.03 to 211.95 um, R0
Columns                         x = 9.936, 172.8, 335.664 and 498.528 um
Dispatch pins                   West, y = 87.5 to 130.4 um
AXI4 pins (revision A)          East, y = 76.6 to 141.3 um
AXI4 output register region     x = 625.1 to 664.2 um in the spine, and
                                x = 655.1 to 664.2 um, y = 70.9 to
                                147.0 um beside ports 3 and 7
==============================  ==========================================

6.5 Layers and power
--------------------

Partitions route signals on M1 to M6. Their grid uses M1 and M2 rails and
M5 and M6 straps, with M5 over the macros to reach their M4 power pins, and
their power pins are on the M6 straps. The top routes signals on M2 to M7
and carries power on M8 and M9. M7 power straps are used only for the via
stacks down to the partitions' M6 pins.

The top's rows are fed as given below. The grid reaches M9 without a
stack on every rail, because such stacks block one M4 and one M6 track at
each rail and the spine's height rests on those tracks.

=========  ================================  ==============================
Layer      Shape                             Joined to
=========  ================================  ==============================
M1, M2     Rails of every row                M3 at each crossing
M3         162 nm straps, every 10.8 um      M8 by stacks one cut tall and
           of each net                       two wide
M8         0.4 um straps, every 1.35 um      M9 at each crossing
           of each net, outside the
           partitions
M9         1.6 um straps, every 21.6 um      Supply bumps
           of each net
=========  ================================  ==============================

Static IR drop is limited to 3% per rail. Because the drops of the two
levels add, the limit is shared as 1.0% inside a partition and 2.0% at the
top. The top takes the larger share because its grid carries the current
of all eight partitions over the die, while a partition's current travels
at most 75 um to its pins. Each SRAM is taken at 3 mW at full rate.

===============================  ==============================  ==========
Item                             Arithmetic                      Value
===============================  ==============================  ==========
Partition drop limit             1.0% of 0.63 V                  6.3 mV
Top drop limit                   2.0% of 0.63 V                  12.6 mV
SRAM current per partition       4 x 3 mW / 0.63 V               19 mA
SRAM current of the die          32 x 3 mW / 0.63 V              152 mA
===============================  ==============================  ==========

The standard-cell power comes from the activity of the sustained workload
run.

6.6 Fixed outlines
------------------

From RTL freeze on, the outline of each level is a fixed figure and no
longer follows the routed partition. Both revisions keep these outlines,
and the sign-off limits of both levels hold the die area to them.

============  ========================  ============  =================
Level         Die (um)                  Area (um2)    Upper limit (um2)
============  ========================  ============  =================
mbm_port      156.6 x 79.92             12,515.5      12,520
mbm_top       665.28 x 217.89           144,957.9     145,000
============  ========================  ============  =================

The partition limit is the outline that 56% partition utilization gives
(section 6.1). The top's width follows from four partitions, three 6.26 um
channels and the side margins, and is that of release 1.0. Its height is
derived below. The height is a whole number of 0.27 um rows.

==============================  ==============================  ==========
Item                            Arithmetic                      Value (um)
==============================  ==============================  ==========
Height allowed by the limit     145,000 / 665.28                217.95
Two partition rows              2 x 79.92                       159.84
North and south margins         2 x 5.94                        11.88
Spine                           217.95 - 159.84 - 11.88,        46.17
                                down to the row grid
Die height                      807 rows of 0.27 um             217.89
==============================  ==============================  ==========

Release 1.0 had a die of 665.28 x 241.92 um (160,944.5 um2) with a 70.2 um
spine, against a limit of 160,950 um2 at that time.

7 Clock Tree
============

The clock enters at ``clk`` on the north edge, in the channel between ports
1 and 2 (x = 332.5 um), which is also the centre line of the die. The trunk
runs down the channel to the spine centre (y = 108.9 um) and then forms an
H-tree along the spine to four column taps under the partitions' clock
pins, each at the centre of its partition's spine edge (x = 88.2, 251.1,
414.0 and 576.8 um). The branch points stand at x = 169.7 and 495.4 um,
midway between the column pairs, so all eight pins are reached over the
same length of wire. The as-built lengths of release 1.1 are given below.

==============================  ==============================  ==========
Segment                         Arithmetic                      Wire (um)
==============================  ==============================  ==========
North edge to spine centre      217.89 - 108.9                  109.0
Die centre to branch point      332.5 - 169.7                   162.8
Branch point to column tap      169.7 - 88.2                    81.5
Spine centre to partition pin   46.17 / 2                       23.1
Root to each partition pin                                      376.4
==============================  ==============================  ==========

The 70.2 um spine of release 1.0 put the spine centre at y = 121.0 um and
the root 400.5 um from each pin. The 46.17 um spine takes 12.0 um off the
trunk and 24.0 um off each root-to-pin path.

The trunk is routed on M6 and M7 with a double-width rule and LVT buffers.
The top's registers are fed by leaf trees from the trunk, tuned to the
insertion delay of the partition registers. The insertion and skew budgets
are shown below.

===============================================  ==========
Budget                                           Value (ps)
===============================================  ==========
Trunk, root to partition pin                     250
Partition tree, clock pin to register            250
Planned insertion                                500
5% late derate on the insertion                  25
Insertion limit                                  595
Trunk mismatch between partition pins            20
Skew inside a partition                          60
Top leaf trees against the partition mean        20
Skew limit over all registers of the hierarchy   100
===============================================  ==========

The planned insertion with its derate leaves 70 ps below the limit. The
limits balance the MBM with the clock roots of the neighbouring blocks and
are checked across the hierarchy from the routed levels.

Each column tap drives the clock pins of its two partitions and the top
registers beneath it through a leaf tree, so the pins of the outer columns
are reached earlier than those of the inner ones. After the tree is built,
LVT buffers are added in front of each early partition clock pin until it
is within 10 ps of a target at SS, or until one more buffer would take it
farther from the target. The target is the latest pin, but no earlier than
150 ps before the mean arrival at the top's own registers. A partition's
tree puts its registers' mean about 137 ps after its pin, so the lead sets
the partitions' registers about 13 ps ahead of the top's on average. On
the shorter trunk of the 46.17 um spine the pins were otherwise reached
early enough to take the skew over the hierarchy to 100.6 ps.

8 Timing Budgets
================

8.1 Top-level ports
-------------------

The port budgets of the top are given below as input delay on inputs and
output delay on outputs in ``func``, counted from the mean clock arrival at
the registers.

===================================================  ==========  ==========  ========
Ports                                                Revision A  Revision B  Clock
===================================================  ==========  ==========  ========
``link<p>_rx_flit``, ``_rx_valid``, ``_rx_ready``    500 ps      610 ps      ``clk``
``link<p>_rx_credit``, ``_tx_flit``, ``_tx_valid``   500 ps      500 ps      ``clk``
``link<p>_tx_credit``                                500 ps      500 ps      ``clk``
``dispatch_*`` outputs                               445 ps      555 ps      ``clk``
``dispatch_*`` inputs                                445 ps      445 ps      ``clk``
``axi_*``                                            500 ps      500 ps      ``clk``
``apb_*``                                            5 ns        5 ns        ``pclk``
===================================================  ==========  ==========  ========

The link receive register is the first cell behind each link input, and
every dispatch and AXI4 output comes straight from a flop. The layout
flow meets the output budgets with 80 ps to spare and the hold of the
dispatch, AXI4 and scan inputs with 20 ps, because flat timing counts the
budgets from the mean clock arrival over the whole hierarchy, which lies
about 30 ps ahead of that of the top's own registers. Sign-off reads the
budgets as given above. The link layer is far away and the protocol engine
adjacent, hence the different budgets.

8.2 Partition ports
-------------------

The partition budgets are derived from the top's. A link pin of the
partition is reached from the die pin through the top's port buffer and the
wire across the margin, for which 40 ps are allowed. The spine budgets
share one core period between the top and the partition (section 8.3).

=============================================  ============  ============
Partition ports                                Revision A    Revision B
=============================================  ============  ============
Link ingress inputs, input delay               540 ps        650 ps
``link_tx_credit``, input delay                540 ps        540 ps
Link outputs, output delay                     540 ps        540 ps
Spine inputs and ``rst``, arrival              320 ps        320 ps
``rst_n`` to the link outputs, at most         1,111 ps      1,111 ps
Spine outputs, valid after the clock           200 ps        200 ps
Spine outputs, output delay (1,111 - 200)      911 ps        911 ps
``spare_out[0]``, valid after the clock        about 170 ps  about 170 ps
=============================================  ============  ============

``spare_out[0]`` carries the credit-drop pulse from release 1.3. Its budget
comes from the top's path to STATUS bit 7 (section 12.2), which leaves about
170 ps inside the partition from the pulse flop to the pin. The exact
output delay is set in the partition's constraints.

8.3 Paths across the boundary
-----------------------------

Four kinds of path cross the partition boundary in one cycle: head valid
to grant, grant to the partition's pop, grant to the crossbar slices, and
the pool's slot grant to a port. The longest head-valid wire runs from the
spine-edge centre of port 0 or 3 to the arbiter, 234 + 17.5 = about 250 um.
Partition outputs are driven from flops, except ``spare_out[3:1]``, which
are tied low (section 11.6). From release 1.3 a fifth path crosses in one
cycle, from the partition's credit-drop pulse flop through ``spare_out[0]``
and the OR along the spine to STATUS bit 7 (section 12.2).

The grant-to-pop path is shared as below.

=================================================  ==========
Item                                               Value (ps)
=================================================  ==========
Core period                                        1,111
Setup uncertainty                                  33
Arrival at the partition pin                       320
Pop fan-out inside the partition                   500
Setup of the capturing flop (about)                25
5% late derate on about 820 ps of path             41
Skew between the levels (limit)                    100
Margin                                             92
=================================================  ==========

A top register fed by a partition output has 1,111 - 33 - 200 = 878 ps.
After setup, derate and the skew between the levels, about 700 ps remain
for the wire and the grant logic. The budgets are checked by placed timing
of each level and by flat timing across the hierarchy at SS.

8.4 Drivers and loads
---------------------

Each top-level port faces a register or repeater of a neighbouring block
next to the die edge. Inputs are therefore driven by a ``BUFx4`` cell of
the kit, and outputs drive 2 fF (one flop input and about 8 um of wire).

The partition's inputs are driven by a ``BUFx4`` cell, which stands for the
top's buffer at the partition pin. Its outputs leave from flops and drive
3 fF, because the top buffers them a few microns from the pin.

9 Cell Mix
==========

Synthesis uses LVT cells first, with RVT and SLVT allowed. SLVT cells are
limited to 28% of the cells at each level, and LVT is unrestricted. The
clock trunk uses LVT buffers only.

10 Revision B
=============

10.1 Change
-----------

Revision B tightens the dispatch output delay to 555 ps and the link
ingress input delay to 610 ps, and moves ``axi_*`` from the east edge to
the eastern third of the south edge (x = 425 to 638 um). Both revisions are
delivered. The change is made as an ECO on the routed databases of revision
A, with the RTL unchanged.

10.2 Provisions in revision A
-----------------------------

Revision A is built for the change from the start.

* The link inputs and dispatch outputs keep at least 110 ps of setup
  slack at SS, which absorbs the tighter budgets.
* The AXI output registers are held at the east end of the spine by a
  placement region (section 6.4), within about 150 um of wire of both the
  east and the south edge.
* Port 7's link pins take 50 um of the eastern third. The remaining 163 um
  are kept free of pins for the 394 AXI pins (0.41 um each).
* M7 over ports 6 and 7 is kept free of signal wires, so the AXI wires can
  run from the south edge to the east end of the spine over the partitions,
  which route only up to M6.

10.3 ECO rules
--------------

The clock tree is frozen in the ECO. No clock buffer or clock gate is added,
removed, moved or resized, and no flop is added. At most 3% of the
instances of each level may be added or moved. The ECO reports the
instance disturbance per level and shows that the clock-tree cells and
their connections match revision A. Revision B has separate sign-off
configurations, ``mbm_port_revb`` and ``mbm_top_revb``, with the same limits
as revision A, a table of the frozen items and the budgets of section 8.1.

10.4 Revision B pins and repeaters
----------------------------------

On the as-built die of 665.28 um the eastern third of the south edge runs
from 443.52 um to the core edge at 664.2 um, and port 7's link pins take
557.96 to 595.69 um of it. The AXI4 pins stand on the M5 tracks of that
range, at least 1 um from the link pins and from both ends, at one pitch
from the east end. The pitch is derived below.

==========================================  ================================
Item                                        Value
==========================================  ================================
Free ranges                                 444.52 to 556.96 um,
                                            596.69 to 663.20 um
Free M5 tracks (48 nm)                      3,729
Tracks per pin, 394 pins                    9 (0.432 um)
Pins placed                                 453.71 to 663.18 um
==========================================  ================================

The handshake and response pins, whose paths in the spill engine are the
deepest, stand nearest the east end. The addresses, the write and read
data and the fields that the spill engine holds fixed follow westward.

Each AXI4 net crosses port 6 or 7 on M7, where the top has no rows, and
runs along the spine to the spill engine, up to 300 um in all. It gets a
``BUFx6f`` repeater in the spine's edge rows above its pin, one more at
the middle of a spine leg longer than 200 um, and one beside a hold cell
that drives an output. The repeaters on the spine's edge are spread over
its first 16 rows, because packed into four rows they drew 2.1% of static
drop from the rails there, against the top's 2.0%.

10.5 Dispatch outputs in revision B
-----------------------------------

The dispatch budget counts from the mean clock arrival at the registers.
At the top, whose partitions are timed by their views, these are the
top's own registers. Across the whole hierarchy they include the
partitions' registers, which the tree clocks earlier, and flat timing
read the outputs of release 1.0 72 ps (revision A) and 79 ps (revision
B) below the top's sign-off. Under the 555 ps budget of revision B that
left -23.3 ps in flat timing. The ECO therefore sizes the cells of the
dispatch output paths against a budget 110 ps tighter, and then times
them at 555 ps again. In release 1.1 it adds or moves 1.14% of the
instances of revision A (454 repeaters and 33 resized cells moved by
legalization), resizes 358 cells in all, and removes none.

11 Spare Cells
==============

Both levels carry spare gates and flops near the logic that a late change
is likely to touch, and each partition has spare ports to the top, so that
a functional change found after the base layers are fixed can be made in
metal alone. How such a change is made is given in the MBM Integration
Notes, section 7. The spares are base cells. Release 1.3 is the first
change that takes some of them into use (section 12). Revision B has the
same spares in the same places as revision A, and its own ECO does not
use them.

11.1 Clusters
-------------

Spares are placed in clusters. A full cluster holds the 20 cells below,
all LVT (suffix ``_ASAP7_75t_L``). Every master is of drive x1 or x2, and
none is on the flow's don't-use lists, which bar the xp and x1p sizes, the
scan and clock-gate cells and the flops without a scan twin. ``SDFHx1`` is
the design's own scan flop. The flow lets no tool choose it and creates
it only by script, as the scan swap does. Widths are those of the kit's
LEF, and each area is the count times the width times the 0.27 um row
height.

=======================  ============  =====  ============  ===========
Function                 Master        Count  Width (um)    Area (um2)
=======================  ============  =====  ============  ===========
Inverter                 ``INVx1``     2      0.162         0.087
Buffer                   ``BUFx2``     2      0.270         0.146
NAND2                    ``NAND2x1``   2      0.324         0.175
NOR2                     ``NOR2x1``    2      0.324         0.175
AND2                     ``AND2x2``    1      0.324         0.087
OR2                      ``OR2x2``     1      0.324         0.087
XOR2                     ``XOR2x1``    1      0.648         0.175
AND-OR-invert            ``AOI22x1``   2      0.540         0.292
OR-AND-invert            ``OAI22x1``   2      0.540         0.292
AND-OR, 2:1 select       ``AO22x1``    1      0.486         0.131
Scan flop                ``SDFHx1``    2      1.350         0.729
Tie high                 ``TIEHIx1``   1      0.162         0.044
Tie low                  ``TIELOx1``   1      0.162         0.044
Full cluster                           20     9.126 (row)   2.464
=======================  ============  =====  ============  ===========

The top's arbiter also gets small clusters of x2 gates without flops,
because its grant and age update must close in one cycle and an x2 gate
drives the wire to its load faster. A small cluster holds the 14 cells
below.

=======================  ============  =====  ============  ===========
Function                 Master        Count  Width (um)    Area (um2)
=======================  ============  =====  ============  ===========
Inverter                 ``INVx2``     2      0.216         0.117
Buffer                   ``BUFx2``     2      0.270         0.146
NAND2                    ``NAND2x2``   2      0.540         0.292
NOR2                     ``NOR2x2``    2      0.540         0.292
AND2                     ``AND2x2``    1      0.324         0.087
OR2                      ``OR2x2``     1      0.324         0.087
XOR2                     ``XOR2x2``    1      0.594         0.160
AND-OR, 2:1 select       ``AO22x2``    1      0.540         0.146
Tie high                 ``TIEHIx1``   1      0.162         0.044
Tie low                  ``TIELOx1``   1      0.162         0.044
Small cluster                          14     5.238 (row)   1.414
=======================  ============  =====  ============  ===========

The cells of a full cluster stand in three adjoining rows and those of a
small cluster in two, with one free site on each side. The centre of a
cluster is the centre of the bounding box of its cells.

11.2 Names and connections
--------------------------

A spare is named ``spare_<cluster>_<kind><n>``, where kind is one of
``inv``, ``buf``, ``nand``, ``nor``, ``and``, ``or``, ``xor``, ``aoi``,
``oai``, ``ao``, ``flop``, ``tiehi`` and ``tielo``, and n counts from 0
within the cluster (``spare_c03_inv1``, ``spare_c03_flop0``). The clusters
are named as below.

=========================  =============  ===================================
Clusters                   Level          Position
=========================  =============  ===================================
``c00``, ``c01``, ...      ``mbm_port``   Over the logic (section 11.4)
``s00``, ``s01``, ...      ``mbm_top``    Along the spine and at its ends
``l0`` to ``l7``           ``mbm_top``    Beside the link pin field of
                                          ports 0 to 7
``r0``                     ``mbm_top``    By the clock root
``e0``, ``e1``, ...        ``mbm_top``    In the margins, where cells remain
                                          out of reach (section 11.5)
``a0``, ``a1``             ``mbm_top``    Small clusters by the arbiter's
                                          grant and age logic
=========================  =============  ===================================

The pins of the spares are connected as below. ``spare_<cluster>_lo`` is
the net of the cluster's tie-low cell.

=========================  ====================================================
Pin                        Connection
=========================  ====================================================
Gate inputs                ``spare_<cluster>_lo``
Gate outputs               Open, with no net
``TIEHIx1`` output         Open until a change uses it
Flop ``D``                 ``spare_<cluster>_lo``
Flop ``SE``                ``scan_en``
Flop ``SI``, ``QN``        The scan chain of the flop's clock domain
Flop ``CLK``               The clock tree of ``clk``, or of ``pclk`` in the
                           clusters beside the APB slave
=========================  ====================================================

The gates, tie cells and tie nets are ``dont_touch`` and the gates are
placed FIXED, so that timing repair, resizing and legalization leave them
alone. The flops are not ``dont_touch``, because the clock tree builder
stops on a ``dont_touch`` sink. They are clocked and balanced by the tree
like every other register and count in the skew and insertion over the
hierarchy (section 7).

A spare flop carries no functional path. Its ``D`` is low, so it holds 0
from the first clock edge, and its output reaches only the scan input of
the next flop in its chain. It is stitched into the chains of its domain
by location like every other flop, so a flop taken into use stays in a
chain and full scan holds. Its scan path is timed in ``shift``. The chains
stay within 2,000 flops (section 5.3).

11.3 Placement
--------------

The clusters are created after the first global placement, which the scan
stitch runs, and before the chains are stitched. Their points are computed
from the placed cells, and each cluster is put on the nearest free block
of rows within 15 um of its point and fixed. Where the margin between tap
cells is too narrow, the cells are spread over three more rows, and where
no block is free within 15 um, the search widens to 30 um. Free rows exclude the macros' row cuts, the placement
blockages, such as the mouths of the bank channels, and at the top the
columns of the M3 supply straps, on which the flops and XOR gates have
shapes of their own.

A level's reach is the largest distance from the centre of any standard
cell of the routed layout to the centre of its nearest cluster. Taps,
fillers, decaps, SRAMs and partitions are not counted. The clock tree,
timing repair and legalization still add and move cells after the
clusters are placed, so the points are computed for a reach below the
limit, as given below.

=============  ============  ===============  ====================================
Level          Reach limit   Aim at placing   Clusters
=============  ============  ===============  ====================================
``mbm_port``   30 um         24 um            12 full
``mbm_top``    40 um         33 um            At least 33 full, the edge clusters
                                              and the small clusters
=============  ============  ===============  ====================================

A spare at the reach limit adds up to twice that distance of wire to the
path that takes it, which can cost more at SS than the slack of the
partition's and the top's worst paths. The spare report therefore gives,
for each cluster, the worst setup slack among the endpoints within its
reach, so that a change that also needs timing work is known before it is
written.

11.4 Partition spares
---------------------

The spares count in the partition's utilization, which must stay within
55.0% to 56.0% of its fixed core (section 6.1). Hold is repaired with the
HB delay cells, which pad a path with less area than buffers, so the
900 MHz partition is closed without area recovery and still holds twelve
clusters within the band. The table gives the routed partition of the
current layout.

=================================  ==============================  ==========
Item                               Arithmetic                      Value
=================================  ==============================  ==========
Core                               152.28 x 75.6 um                11,512 um2
Routed area with twelve clusters   SRAMs, cells and taps           6,335 um2
Twelve clusters                    12 x 2.464                      29.6 um2
Utilization                        6,335 / 11,512                  55.03%
Utilization without the spares     (6,335 - 29.6) / 11,512         54.77%
=================================  ==============================  ==========

With area recovery after each repair (25 ps of slack kept on every path),
the same partition routed at 54.75% with ten clusters, below the band.
Where the band is exceeded, area is taken back from oversized repair
buffers before the count is lowered, as in the 1 GHz grade.

Three clusters are anchored at the logic whose paths keep the least slack,
each at the centre of the placed cells of that logic and within about
10 um of them:

* the pop decode, which is the fan-out of ``grant_req``, ``grant_fwd`` and
  ``grant_rsp`` over two levels of logic
* the slot logic, the allowance and the slot registers of the ingress and
  the backoff unit, with the fan-out of ``slot_grant``
* the credit logic, the egress credit and the outstanding and link credit
  registers, with the fan-out of ``link_tx_credit``

They are ``c00``, ``c01`` and ``c02`` in that order. The other nine are
spread over the placed cells and over the free rows, sampled every 5 um,
so that the farthest point is as near to a cluster as the count allows.
The free rows count because hold buffers at the SRAM pins and repair
buffers later fill rows that the first placement leaves empty. Covered
over the placed cells alone, ten clusters reached 31.2 um at the top of
the space between the banks. The count that reach alone
needs is derived below from the floorplan of section 6.2, with the
clusters of each region on a regular grid.

==========================  ================  ====================  ====================
Region                      Size (um)         Clusters              Farthest cell (um)
==========================  ================  ====================  ====================
Look-ahead band             152.28 x 33.6     5 at mid-height,      sqrt(15.2^2 +
                                              30.5 um apart         16.8^2) = 22.7
Bank channel                15 x 42 each      1 at the centre       sqrt(7.5^2 +
                                              of each               21^2) = 22.3
Between the banks           53.4 x 42         2 at mid-height,      sqrt(13.35^2 +
                                              26.7 um apart         21^2) = 24.9
Partition                                     9                     24.9
==========================  ================  ====================  ====================

Nine clusters on such a grid keep every cell within about the aim of
24 um, and the three anchored clusters stand off the grid. With twelve,
every free row lies within 21.6 um of a point at 900 MHz and 23.2 um at
1 GHz. The 24 spare flops bring the partition to 5,165 flops, about 1,291
a chain.

11.5 Top spares
---------------

The top's spares must be at least 1% of its synthesized cells, which is
180 of the 17,907 cells that synthesis gives with the spare ports' ties.
The clusters below give at least 33 full and two small clusters, 688
cells or 3.8%, before the edge clusters, and take less than 0.1% of the
die, so the outline does not change. The derivation of the reach along the spine and
to the margins is given first.

==========================================  =========================  ==========
Item                                        Arithmetic                 Value (um)
==========================================  =========================  ==========
Spine height                                132.03 - 85.86             46.17
Spine centre to spine edge                  46.17 / 2                  23.1
Cluster spacing along the spine centre,     2 x sqrt(40^2 - 23.1^2)    65.3
at the 40 um limit
Cluster spacing at the 33 um aim            2 x sqrt(33^2 - 23.1^2)    47.1
Clusters for the 663.1 um spine at the aim  663.12 / 47.1, rounded up  15
Spacing of 24 spine clusters                663.12 / 24                27.6
Farthest spine cell from 24 clusters        sqrt(13.8^2 + 23.1^2)      26.9
Link margin to spine edge                   217.89 - 5.94 - 132.03     79.9
Clock root to the nearest link field        332.5 - 251.1              81.4
centre
West-edge APB pins to the spine centre      214.5 - 108.9              105.6
==========================================  =========================  ==========

Reach alone needs 15 spine clusters. The spine carries at least 24, so that
each of its units has clusters of its own and none has to stand in the
congested centre. The link port buffers and the clock root lie about 80 um
from the spine, out of reach of any spine cluster, and so do the port
buffers of the APB and scan pins on the west edge. The clusters of the top
are placed as below.

* Spine (``s00`` and on, at least 24). Five are anchored at the centre of
  the placed cells of a unit: ``s00`` and ``s01`` beside the APB slave,
  10 um apart, whose four flops are on ``pclk``, ``s02`` at the dispatch
  output stage, ``s03`` at the centre of the crossbar slices and ``s04``
  at the spill engine. The rest are spread
  over the spine's cells as in the partition. A point inside the region of
  the spine centre that carried the global route's overflow in release
  1.1 (x = 270 to 395 um, y = 97 to 121 um) moves 3 um beyond its nearer
  north or south edge.
* Link fields (``l0`` to ``l7``). One at the centre of each port's link
  pin field, 4 um inside the die edge, among the port buffers of the
  5.94 um margin.
* Clock root (``r0``). 8 um east of the ``clk`` pin and 4 um inside the
  north edge, beside the root buffer.
* Arbiter (``a0``, ``a1``). A small cluster at the centre of the grant
  registers and one at the centre of the age matrices, within about 10 um
  of that logic. They stand inside the congested region and are counted
  in the top's global route after the clock tree, which must keep every
  gcell within its real tracks and its overflow within tens of tracks of
  the 2 tracks of release 1.1.
* Edges (``e0`` and on). The port buffers and the repair buffers of nets
  along the die edge are added after the clusters, in the margins round
  the core, and revision B puts its AXI4 pins and their buffers on the
  south edge. The margins are therefore sampled every 5 um, 2 um inside
  the core. The channels between the partitions have no rows. Any cell or
  sample still farther
  than the aim from every cluster, the small ones included, gets a
  cluster at the uncovered point that brings the most others within the
  aim. More than 40 of them fail the flow.

All spare flops but the four on ``pclk`` are on ``clk``. The ``pclk``
chain grows from 86 to 90 flops. The top's four ``clk`` chains share 62
spare flops and two more for each edge cluster. Release 1.2 has 21 edge
clusters, 56 clusters and 1,108 spare cells in all, and its longest
``clk`` chain holds 1,564 flops against the 1,538 of release 1.1.

11.6 Spare ports
----------------

A change that needs one more signal between a partition and the top cannot
be made in metal unless the partition already has the pins, because the
ports, LEF and views of ``mbm_port`` are shared by all eight instances.
Each partition therefore has four spare inputs ``spare_in[3:0]`` and four
spare outputs ``spare_out[3:0]``, made in its RTL. Their pins stand on the
spine edge beside the arbitration pins, the inputs west of the arbitration
cluster and the outputs east of it, within reach of the spine clusters
below each partition.

Inside the partition a spare input drives nothing and a spare output is
tied low. A change that uses a spare input takes it through a spare buffer
first, because every switching port needs a buffer between it and the
logic, and the released spare inputs have none. At the top each spare
input is tied low and each spare output is left open. The spare outputs
are the only partition outputs that are not driven from flops. The top's
own ports do not change. The ports are listed in the MBM Interface
Specification, section 12.7.

Release 1.3 takes ``spare_out[0]`` for the credit-drop pulse, drives it
from a flop through a spare buffer, and connects it at the top
(section 12). The other seven spare ports stay as described here.

11.7 Limits and as-built figures
--------------------------------

The spare targets that the project's spare report checks (``make
spare-check``, run in ``make signoff``) are given below. The report fails
when a level misses its reach.

=========================================  ==============================
Target                                     Limit
=========================================  ==============================
Reach, ``mbm_port``                        <= 30 um
Reach, ``mbm_top`` (both revisions)        <= 40 um
Clusters, ``mbm_port``                     12, or fewer with the figure
                                           that limits them (section 11.4)
Spine clusters, ``mbm_top``                >= 24
Link field and clock root clusters         8 and 1
Spare cells of the top                     >= 1% of its synthesized cells
Spare flops on ``pclk``                    >= 4
Anchored clusters to their logic           about 10 um
Partition utilization with the spares      55.0% to 56.0%
Scan chain length with the spares          <= 2,000 flops
=========================================  ==============================

The spare report writes, for each level and revision, the clusters with
their positions and counts, the reach, and a picture of the spares over
the layout. From release 1.3 it lists the spares that a change has used
apart from the others, and counts only the unused ones in the reach. The
as-built figures of a release are given in the README and in the
release's run record. Revision B's partition is revision A's
layout, and revision B's top keeps revision A's spares in their places.

12 Credit Overrun
=================

``STATUS.FLIT_ERROR`` is set both by a flit of network 3 and by a flit of
a network for which the link partner held no credit, so software cannot
tell a malformed flit from a partner that overran its credits. Release 1.3
adds ``STATUS[7]`` ``CREDIT_OVERRUN`` for the second case. It was first
built in metal alone on each revision's own release 1.2 layouts. The RTL
holds it, and both speed grades are now laid out from that RTL.

12.1 Function
-------------

The ingress unit ``mbm_ingress`` registers a credit-drop pulse,
``status_credit_drop``, beside its flit-error pulse and with the same
reset. It is 1 for one cycle after a flit in the link receive register is
dropped and its network is not 3 (``rx_valid_q && !accept && net !=
2'd3``). ``mbm_port`` drives the pulse on ``spare_out[0]``, while
``spare_out[3:1]`` stay tied low and ``spare_in`` stays unread.

At the top, each partition's ``spare_out[0]`` feeds the input
``credit_drop[PORTS-1:0]`` of ``mbm_apb_regs``. STATUS grows to eight bits
(``STATUS_WIDTH`` = 8), and bit 7 is set in any cycle in which
``credit_drop`` is not 0. It follows the rules of the other STATUS bits
and is read back at STATUS. ``FLIT_ERROR`` keeps its meaning and is still
set by both kinds of drop. The top's ports do not change.

A credit drop reaches STATUS through the three register edges below,
with no stage between the partition's pulse flop and the register block.

====  ==========================================  ==================================
Edge  Register loaded                             Location
====  ==========================================  ==================================
1     Link receive register                       Partition, at the link pins
2     Flit-error and credit-drop pulse flops      Partition, ingress unit
3     STATUS bits 2 and 7                         Top, register block at the west
                                                  end of the spine
====  ==========================================  ==================================

Bits 2 and 7 are therefore loaded on the same ``clk`` edge. The cycles at
the pins are given in the MBM Interface Specification, section 3.4.

12.2 Timing of the OR
---------------------

The farthest partition's ``spare_out[0]`` pin is about 530 um of spine
from the register block. The eight pulses are ORed along the spine with
spare gates, with spare buffers as repeaters. If that path
could not close in one cycle from the partition's pulse flop, it would
need one more stage on spare ``clk`` flops along the spine, and the set of
``FLIT_ERROR`` from a credit drop would have to be delayed by the same
stage to keep both bits on one edge.

The path was estimated on the routed release 1.2 top at SS with the
sign-off's parasitics, through the spine clusters that the patch would
use. From that estimate the OR closes in one cycle, so the RTL has no
extra stage. The estimate and the decision are recorded in the run record
"Credit overrun timing estimate". The partition's share of the path is
about 170 ps from the pulse flop to the pin (section 8.2).

12.3 Base layers
----------------

A release 1.3 layout is the release 1.2 layout of the same level and
revision with a metal patch. The design of record is release 1.3 in
``rtl/``, ``tb/`` and ``model/``. The release 1.2 versions of the files
that 1.3 changes are kept as a committed snapshot in ``base/``
(``base/rtl/<file>.sv`` and the partition constraints in
``base/constraints/``, under their names in ``rtl/`` and
``flow/constraints/``). The snapshot is committed because a clean
checkout need not hold the release tags, and only the base build reads
it.

The base build uses the configurations and settings of the release 1.2
flow unchanged and never reads the 1.3 RTL. Its synthesized netlists are
compared by full SHA-256 with those of release 1.2 before placement, and
each routed DEF is compared again before a patch is applied. The expected
hashes are kept in ``base/release_1_2.sha256``, and a mismatch stops the
build.

12.4 Partition patch
--------------------

The credit-drop pulse is built from nets of the 1.2 netlist, the ``D``
net of the flit-error pulse flop and the network field of the registered
flit. It is kept off the accept path, which holds the partition's worst
setup slack of +12.7 ps at SS in the release 1.2 sign-off. It uses spare
gates of the cluster nearest the ingress logic and one spare ``clk`` flop.
The flop's only output is ``QN``, so the gates allow for the inversion.
It stays on its branch of the clock tree and in its scan chain, with only
``D`` and its loads changed, and it is reset through ``D`` because
``SDFHx1`` has no reset pin.

``spare_out[0]`` is driven by its own tie cell in release 1.2. The patch
moves the port net off the tie, whose output is left open, and drives it
through a spare buffer near the spine edge. The same patch is applied to
``mbm_port`` and to ``mbm_port_revb``, each on its own 1.2 layout.

12.5 Top patch
--------------

Eight routes run from the partitions' ``spare_out[0]`` pins along the
spine to the register block, with spare buffers of the spine clusters as
repeaters. The OR is built from spare gates where the routes meet, first
for the north and south partition of each column and then along the
spine. It ends in one spare ``clk`` flop near the register block, taken
from a ``clk`` cluster because the clusters beside the APB slave hold the
``pclk`` flops. Its ``D`` carries the synchronous reset, the set and the
held value less its write-1 clear, with the set winning, and its output
joins the read-back of bit 7.

The spine centre is the hot region of the top's global route, so the
routes keep to the layers and sides that the release 1.2 congestion
reading shows free. The read-back path from the bit-7 flop is short and
near the leaves of the tree, so its hold at FF is read against the top's
+10.8 ps of the release 1.2 sign-off before routing.

Each revision's patch is written for its own netlist and applied to its
own 1.2 routed database, and revision B is never made from a patched
revision A. Revision B's patch takes the same spares with the same
connections as revision A's where the netlists allow. How the patches are
applied and judged is given in the MBM Integration Notes, section 7.

13 1 GHz Speed Grade
====================

Release 1.4 adds a faster part for the same socket, laid out in both
revisions with ``clk`` at 1.000 ns in ``func``. Both grades are built from
the same RTL, with ``LOOKAHEAD_DEPTH`` 6. The levels, folders and budgets
of the grade are given in the MBM Integration Notes, section 8.

13.1 Targets
------------

Every target of the specification holds for the grade but the core
clock. The figures that change are listed below.

==================================  ==========================  ==========================
Figure                              900 MHz grade               1 GHz grade
==================================  ==========================  ==========================
``clk`` period in ``func`` at SS    1,111 ps                    1,000 ps
Crossings and asynchronous inputs   within 1,111 ps             within 1,000 ps
Port registers about their mean     within 55.6 ps              within 50.0 ps
SRAM power at full rate             3 mW                        3.33 mW
==================================  ==========================  ==========================

The port budgets, uncertainty, derates, skew and insertion limits, SLVT
share, utilization band, channels, IR split, layers, scan chains, spares
and the latencies and throughput in cycles are those of the 900 MHz
grade.

13.2 Implementation
-------------------

The grade's partition repair closes setup with threshold swaps before it
sizes up, pads hold with the HB delay cells, and sizes down, path by
path, every logic cell whose paths keep 35 ps, after each repair before
routing. Repair may size the scan flops and swap their threshold voltage.
The paths that cross the spine edge in one cycle are split between the
levels from their measured parts (MBM Integration Notes, section 8.2).

The top's tree is built as at 900 MHz. The partitions' clock pins are
given 135 ps of lead instead of 150 ps, so that the partitions' registers
lie within the spread of the top's and the skew over the hierarchy stays
under 100 ps. No useful skew is used. The top's flow meets revision B's
dispatch budget of 555 ps and the AXI4 ports with the delay of the
south-edge wires, and it leaves out the 900 MHz input hold margin, since
flat timing reads the inputs' hold as the top does.

The margins' spare clusters lie 80 um and more from the spine, and the
leaf trees reach some of their flops over long branches. After detailed
routing, at both grades, a spare flop whose clock arrives outside the
span of the top's logic registers on extracted wires moves to the leaf
net of a register within 20 um whose arrival lies nearer their mean, and
a flop still early gets a buffer ahead of it. A logic register more than
40 ps from that mean is left out of the span and moved in the same way.
At 900 MHz this took five ``u_spill.failed`` flops from 498.9 to
413.3 ps, which the tree had reached through a branch to the south
edge's spares and back. No tree cell above the leaves is changed. The top's spare clusters are aimed at samples of the
whole spine besides the cells of the first placement, so that the repair
buffers that come later lie within the 40 um reach.

13.3 Revision B
---------------

Revision B of the grade is the late change made by the rules of
section 10, as an ECO on the grade's routed revision A: RTL unchanged,
clock tree frozen, no flop added, at most 3% of instances added or moved
per level, dispatch 555 ps, link ingress 610 ps and the AXI4 pins on the
eastern third of the south edge.

After the dispatch outputs are sized (section 10.5), the ECO steps down
the hold cells of AXI4 input paths that miss setup with the longer
wires, one size at a time while hold keeps 10 ps. It then sizes the
AXI4 and dispatch input paths against budgets 30 ps tighter, because
extracted wires read these inputs lower than the ECO's estimate on
global routes, and the paths from ``axi_rvalid`` to the read data clock
gate and from ``dispatch_req_block`` to the request count have no hold
cell to step down.
