==================================
MBM Interface Specification
==================================

1 Top-Level Ports
=================

The MBM has eight link ports, two dispatch channels to the protocol engine,
an AXI4 master for its spill rings and an APB slave for its registers. All
outputs are driven from flops. All ports except the APB slave are on ``clk``.
The AXI4 and APB interfaces follow the AMBA AXI Protocol Specification and
the AMBA APB Protocol Specification.

1.1 Link ports
--------------

Each port p (0 to 7) has the link signals below.

=======================  =====  =====  =====  ==========================================
Port                     Dir    Width  Clock  Description
=======================  =====  =====  =====  ==========================================
``link<p>_rx_flit``      in     128    clk    Inbound flit
``link<p>_rx_valid``     in     1      clk    ``rx_flit`` holds a flit in this cycle
``link<p>_rx_ready``     in     1      clk    Link layer is out of reset and counts credits
``link<p>_rx_credit``    out    3      clk    Credit pulse, bit n returns one credit of network n
``link<p>_tx_flit``      out    128    clk    Outbound NAK
``link<p>_tx_valid``     out    1      clk    ``tx_flit`` holds a NAK in this cycle
``link<p>_tx_credit``    in     1      clk    Pulse that returns one egress credit
=======================  =====  =====  =====  ==========================================

1.2 Dispatch ports
------------------

The two dispatch channels are listed below. The request channel carries
requests and forwards, and the reply channel carries replies.

=========================  =====  =====  =====  =========================================
Port                       Dir    Width  Clock  Description
=========================  =====  =====  =====  =========================================
``dispatch_req_valid``     out    1      clk    Request channel holds a flit
``dispatch_req_flit``      out    128    clk    Request or forward flit
``dispatch_req_ready``     in     1      clk    Engine takes the flit
``dispatch_req_block``     in     1      clk    Engine refuses the presented request
``dispatch_slot_release``  in     1      clk    Pulse that returns one reply slot
``dispatch_rsp_valid``     out    1      clk    Reply channel holds a flit
``dispatch_rsp_flit``      out    128    clk    Reply flit
``dispatch_rsp_ready``     in     1      clk    Engine takes the flit
=========================  =====  =====  =====  =========================================

1.3 AXI4 master
---------------

The memory port is an AXI4 master with 128-bit data that makes only
single-beat transfers with ID 0. Its signals are listed below with the
values that the MBM drives.

=================  =====  =====  =====  ==========================================
Port               Dir    Width  Clock  Description
=================  =====  =====  =====  ==========================================
``axi_awid``       out    4      clk    Always 0
``axi_awaddr``     out    32     clk    Ring entry address (section 7.2)
``axi_awlen``      out    8      clk    Always 0 (one beat)
``axi_awsize``     out    3      clk    Always 4 (16 bytes)
``axi_awburst``    out    2      clk    Always 1 (INCR)
``axi_awvalid``    out    1      clk    Write address valid
``axi_awready``    in     1      clk    Write address ready
``axi_wdata``      out    128    clk    Spilled flit
``axi_wstrb``      out    16     clk    Always all ones
``axi_wlast``      out    1      clk    Always 1
``axi_wvalid``     out    1      clk    Write data valid
``axi_wready``     in     1      clk    Write data ready
``axi_bid``        in     4      clk    Checked to be 0
``axi_bresp``      in     2      clk    Write response
``axi_bvalid``     in     1      clk    Write response valid
``axi_bready``     out    1      clk    Write response ready
``axi_arid``       out    4      clk    Always 0
``axi_araddr``     out    32     clk    Ring entry address (section 7.2)
``axi_arlen``      out    8      clk    Always 0 (one beat)
``axi_arsize``     out    3      clk    Always 4 (16 bytes)
``axi_arburst``    out    2      clk    Always 1 (INCR)
``axi_arvalid``    out    1      clk    Read address valid
``axi_arready``    in     1      clk    Read address ready
``axi_rid``        in     4      clk    Checked to be 0
``axi_rdata``      in     128    clk    Refilled flit
``axi_rresp``      in     2      clk    Read response
``axi_rlast``      in     1      clk    Checked to be 1
``axi_rvalid``     in     1      clk    Read data valid
``axi_rready``     out    1      clk    Read data ready
=================  =====  =====  =====  ==========================================

1.4 APB slave
-------------

The register port is an APB slave on ``pclk`` with the signals below.

=================  =====  =====  ======  ======================================
Port               Dir    Width  Clock   Description
=================  =====  =====  ======  ======================================
``apb_paddr``      in     12     pclk    Byte address (section 8)
``apb_psel``       in     1      pclk    Select
``apb_penable``    in     1      pclk    Access phase
``apb_pwrite``     in     1      pclk    Write access
``apb_pwdata``     in     32     pclk    Write data
``apb_prdata``     out    32     pclk    Read data
``apb_pready``     out    1      pclk    Access completes in this cycle
``apb_pslverr``    out    1      pclk    Access completes with an error
=================  =====  =====  ======  ======================================

1.5 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=================  =====  =====  ======  ============================================
Port               Dir    Width  Clock   Description
=================  =====  =====  ======  ============================================
``clk``            in     1              Core clock
``rst_n``          in     1      async   Core reset, active low
``pclk``           in     1              APB clock, asynchronous to ``clk``. It may
                                         stop between APB accesses
``presetn``        in     1      async   APB reset, active low
``scan_en``        in     1      static  Scan shift enable
``test_mode``      in     1      static  Test mode, bypasses the reset synchronizers
``scan_in``        in     37     clk     Bit 4p+c is chain c of port p, bits 32 to 35
                                         the top's ``clk`` chains
``scan_out``       out    37     clk     Same order as ``scan_in``
=================  =====  =====  ======  ============================================

Bit 36 of ``scan_in`` and ``scan_out`` is the top's ``pclk`` chain and is
shifted by ``pclk``. In the ``func`` mode ``scan_en`` and ``test_mode`` are
held at 0, and in the ``shift`` mode both are held at 1.

2 Flits
=======

A message is one 128-bit flit. The MBM reads the header fields below
and passes the flit unchanged to dispatch or to memory.

=========  =======  ==========================================
Bits       Field    Meaning
=========  =======  ==========================================
[1:0]      net      Network: 0 request, 1 forward, 2 reply
[5:2]      src      Source socket
[9:6]      dst      Destination socket
[13:10]    type     Message type (``4'hF`` in a NAK)
[25:14]    tag      Transaction tag
[127:26]   payload  Not read
=========  =======  ==========================================

Network 3 is a protocol error (section 3.4).

Messages of one source and network always arrive on one port. The MBM keeps
the following order at the dispatch pins:

* Forwards of one port leave in arrival order, and so do replies of one
  port.
* Requests of one port and one source leave in arrival order.
* The order between ports, between networks, and between requests of
  different sources of one port is free.

Requests of different sources of one port can pass each other only through
spilling (section 7). A request that is NAKed or dropped leaves this order.
The order of NAKs against dispatched flits is free, so a NAK after a spill
write error can reach its source before an older request of that source has
been dispatched.

3 Link Ingress
==============

3.1 Receive
-----------

A port takes one flit in each cycle in which ``link<p>_rx_valid`` is 1.
The link partner may send a flit of network n only while it holds a credit
of network n, and each flit uses one credit.

3.2 Credits
-----------

Each pulse on bit n of ``link<p>_rx_credit`` returns one credit of network
n. A credit counts as held by the partner from the cycle in which its pulse
is on ``link<p>_rx_credit``. A port sends at most one pulse per network per
cycle. After a core reset the partner holds no credits, and the port
returns its initial credits by pulses. The credits of each network are
given below.

=========  =====  ===============  ==================================================
Network    Bit    Initial credits  Later credit returned when
=========  =====  ===============  ==================================================
request    0      as slots allow   a reply slot is in the allowance and a request
                                   entry is free that no sent credit has claimed
forward    1      128              a forward entry is freed (at the forward's grant)
reply      2      192              a reply entry is freed (at the reply's grant)
=========  =====  ===============  ==================================================

The partner's credit count of a network never exceeds the region size
(request 192, forward 128, reply 192), and request credits are further
limited by the reply slots of section 4.

3.3 Link ready
--------------

A port sends credit pulses only while ``link<p>_rx_ready`` is 1, and in the
cycle in which it falls and the next, whose pulses the link layer counts.
Credits that fall due while it is 0 are counted and sent after it rises, at
most one per network per cycle, so none is lost. The partner holds no
credits while ``link<p>_rx_ready`` is 0 after a reset, so it sends no flit
then.

3.4 Flit errors
---------------

A flit with network 3, or a flit of a network for which the partner holds
no credit, is dropped and sets ``STATUS.FLIT_ERROR``. No credit is
returned for it.

From release 1.3 a flit of network 0, 1 or 2 that is dropped because the
partner held no credit of its network is a credit overrun, and it also sets
``STATUS.CREDIT_OVERRUN``. A flit with network 3 sets only
``FLIT_ERROR``. A dropped flit is seen at the registers in the cycles
below, where c is the cycle in which it is valid on ``link<p>_rx_flit``
and ``link<p>_rx_valid``.

=====  ===================================================================
Cycle  Event
=====  ===================================================================
c      Flit valid at the link pins
c+1    Flit in the link receive register, where it is dropped
c+2    Flit-error pulse at the top, and for a credit overrun the
       credit-drop pulse (sections 12.6 and 12.7)
c+3    ``FLIT_ERROR`` reads 1, and for a credit overrun ``CREDIT_OVERRUN``
=====  ===================================================================

Both bits are loaded at the end of cycle c+2, two ``clk`` cycles after the
drop. For a credit overrun they are set on the same ``clk`` edge, so no
STATUS read can see one of them set by that overrun before the other.

4 Reply Slots
=============

Each accepted request reserves a reply slot, so its reply always sinks.
The top holds one pool of 192 slots. For each port it counts the slots
held by that port, which are the slots in its allowance, in transit to it,
and in request credits sent and not yet used by an arriving request.

* The pool gives a slot to a port only while the port holds fewer than 24
  (``SLOT_QUOTA``) and the pool is not empty. It gives at most one slot per
  cycle, round robin among the ports below the quota.
* Each request flit received by a port uses one held slot. The slot then
  belongs to that request until it is returned.
* A port turns a slot of its allowance into a request credit as section
  3.2 states.

A slot returns to the pool in one of the following ways:

* a NAK of the request by the MBM (sections 6.3 and 7.5), or a refill
  read error that drops the request (section 7.5)
* a cycle in which ``dispatch_slot_release`` is 1 (one slot per cycle)
* the grant of a reply, at whichever port the reply arrived

A blocked or spilled request keeps its slot. The pool never rises above
192. A release is counted two cycles after its pulse at the pin, and a
reply at its grant, two cycles before it is presented on ``dispatch_rsp``.
The returns counted in one cycle are taken in the order of the list above.
A reply grant that finds the pool full sets ``STATUS.REPLY_NO_SLOT``, a
release that finds it full sets ``STATUS.RELEASE_NO_SLOT``, and neither is
counted. After a core reset the pool holds 192 slots and hands them out one
per cycle, so ``POOL`` reads 0 once eight idle ports hold their quota.

Two rules follow at the pins. The request credits held by one partner are
at most 24. Over all ports, the request credits held plus the requests that
are accepted and not yet answered, released, NAKed or dropped are at most
192.

5 Dispatch
==========

5.1 Handshake
-------------

Both channels hold ``valid`` and ``flit`` stable until the flit is taken.
The inputs of the request channel are interpreted as below.

=======  =======  =======  ====================================================
valid    ready    block    Outcome on the request channel
=======  =======  =======  ====================================================
1        1        0        The flit is accepted
1        0        0        The flit is held
1        any      1        A request is refused (blocked, section 6). A
                           forward is taken as accepted and sets
                           ``STATUS.FORWARD_BLOCKED``
0        any      any      Nothing happens, and ``block`` is ignored
=======  =======  =======  ====================================================

A reply is accepted in a cycle in which ``dispatch_rsp_valid`` and
``dispatch_rsp_ready`` are both 1. Forwards and replies are never blocked.

5.2 Slot release
----------------

The protocol engine pulses ``dispatch_slot_release`` once for each
accepted request that will cause no inbound reply. Each cycle in which the
input is 1 returns one slot, whatever the state of the dispatch channels.

5.3 Pipeline
------------

A queue head is granted by the arbiter, and the flit passes the crossbar
slice register and the dispatch output register. With the output stage
empty and ``ready`` at 1, a flit is valid on the dispatch pins exactly
D = 2 cycles after its grant. Each channel has a dispatch FIFO of
``DISPATCH_DEPTH`` = 4 entries, and it grants only while the FIFO has room
for all flits in flight to it. While ``ready`` is 0 the FIFO fills and
grants stop, and no flit is lost.

A forward or a reply is committed at its grant. A request is committed when
it is accepted, NAKed or spilled.

5.4 Arbitration
---------------

Each channel keeps an age order over its queues. The request channel has
16 queues (index 2p for the requests of port p, 2p+1 for its forwards),
and the reply channel has 8 (index p). A head that becomes valid is younger
than all waiting heads, and of heads that become valid in the same cycle
the lower index is older. The oldest valid head wins, and the winner then
becomes the youngest. A queue granted in one cycle requests in the next with
its next entry, so one queue can win in consecutive cycles.

At the pins, of two flits that wait for one channel, the one whose queue
head became valid first leaves first. Two flits that arrive at empty queues
in the same cycle leave in index order.

6 Blocked Requests
==================

6.1 Outcome and replay
----------------------

A port keeps each granted request until the top returns its outcome. When
the engine blocks a request, the request is restored as the head of its
queue. The younger granted requests of the same port's request queue are
discarded before they reach the dispatch pins and are presented again, in
order, after the blocked request. Refilled requests waiting in the port can
be presented before a blocked request that came from the store, because
the refill buffer goes first (section 7.4). They belong to other sources,
so the order per source is kept. Traffic of other queues continues.

6.2 Backoff
-----------

After a block the port withholds its request queue for ``RETRY.BACKOFF``
cycles (reset value 16). The blocked request is therefore valid on
``dispatch_req`` again no earlier than ``RETRY.BACKOFF`` cycles after the
cycle in which it was blocked.

6.3 Retry limit
---------------

Each block raises the attempt count of the request. A refilled request
counts its blocks from 0. When the count reaches ``RETRY.RETRY_LIMIT``
(reset value 3, and a limit of 0 acts as 1), the request is not presented
again. It is spilled if it is not a refilled request, ``CTRL.SPILL_ENABLE``
is 1 and its port's ring has room (section 7.1). Otherwise it is NAKed on
the egress channel of the port that accepted it, and its slot is returned.
A refilled request is always NAKed at its limit.

6.4 NAK
-------

A NAK is one flit on ``link<p>_tx_flit``, valid for one cycle on
``link<p>_tx_valid``. It is built from the request as below.

=========  ===============================
Field      Value
=========  ===============================
net        2 (reply)
src        dst of the request
dst        src of the request
type       ``4'hF``
tag        tag of the request
payload    bits [127:26] of the request
=========  ===============================

The NAK returns the request's payload unchanged, so the requester can issue
the request again without keeping its own copy.

A NAK uses one egress credit. The port holds no egress credit after a
core reset, and each pulse on ``link<p>_tx_credit`` returns one. Pulses on
``link<p>_tx_credit`` before the internal reset ends (section 9.1) are not
counted. A NAK waits in the port until a credit is available. A port holds
one request NAK waiting for a credit. A further request to be NAKed
meanwhile waits at the head of the port's request queue.

7 Spill and Refill
==================

7.1 When a request is spilled
-----------------------------

A request of port p is handed to the spill engine in two cases:

* It has reached its retry limit, it is not a refilled request, and
  ``CTRL.SPILL_ENABLE`` is 1.
* Its source is marked, which means the port has spilled requests of that
  source that are not yet committed after refill.

In both cases the ring of port p must have room (fewer entries in use than
``RING_SIZE_p``). A marked source keeps spilling when ``SPILL_ENABLE`` is
cleared, and the head waits while the ring is full. A port whose
``RING_SIZE_p`` is 0 does not spill. A refilled request is not spilled
again.

7.2 Rings
---------

The ring of port p has ``RING_SIZE_p`` entries. Entry i is at address
``RING_BASE_p`` + 16 x i, and entries are used in ring order, wrapping
after the last. The ring indices start at 0 after a core reset and after
each accepted write to ``RING_BASE_p`` or ``RING_SIZE_p``.

7.3 AXI4 transactions
---------------------

A spill is one write of one beat, with the flit as ``axi_wdata`` and
the attributes of section 1.3. A refill is one read of one beat, and
``axi_rdata`` holds the flit. Transactions of one ring are issued in ring
order, and those of different rings interleave freely. The order of the
address and data of one write is free. Because all IDs are 0, the memory
returns the responses in issue order. A response with a non-zero ID, or a
read beat with ``axi_rlast`` at 0, sets ``STATUS.AXI_PROTOCOL_ERROR``. A
response with no transaction outstanding sets it too.

A spilled request counts as written only when its write response is OKAY.
An entry is read only after its write response has arrived, and it is
written again only after its read response has arrived or, for a failed
write, after its SKIP beat. The refilled request is then held in the
port's refill buffer until it commits, so the entry can be written again
before that. A write and a read to one address are therefore not
outstanding together.

7.4 Refill
----------

Each ring is refilled in ring order, one beat per entry whose write was
OKAY. A refilled request enters a refill buffer of ``REFILL_DEPTH`` = 4
flits in its port, which is presented ahead of the port's other requests.
The port keeps each refilled request until it commits, so a blocked refill
is replayed like any other request (section 6.1). The entry counts as in
use, for room and for ``RING_BUSY``, until the refilled request commits,
although its memory can be written again after its read response (section
7.3).

7.5 Memory errors
-----------------

When the top holds a refill credit of its port (section 12.5), a write
response other than OKAY sets ``STATUS.SPILL_WRITE_ERROR``, and the request
is NAKed on its port's egress channel (section 6.4), its slot is returned
and its source count is lowered. Until then the write responses of every
ring wait behind it. No read is issued for the entry, which is freed when
the refill pointer reaches it, after the NAK has been sent, so entries are
freed in ring order.

A read response other than OKAY sets ``STATUS.SPILL_READ_ERROR``. The
entry is dropped, with no dispatch and no NAK, its slot is returned, and
the count of the source that the port recorded for that entry is lowered.
``axi_rdata`` is not used.

8 Registers
===========

Registers are 32 bits wide at word-aligned byte addresses. Unused bits read
as 0. The register map is given below. The last column gives the ``clk``
cycles from the event that sets a bit to the first cycle in which the bit
reads 1, with an AXI4 response counted in the cycle of its handshake.

======  ===============  ======  ======  ============  ==================================  ==================================
Offset  Register         Bits    Access  Reset         Field and function                  Delay (``clk`` cycles)
======  ===============  ======  ======  ============  ==================================  ==================================
0x000   CTRL             [0]     RW      0             SPILL_ENABLE                        --
0x004   RETRY            [3:0]   RW      3             RETRY_LIMIT, blocked attempts       --
0x004   RETRY            [15:8]  RW      16            BACKOFF, cycles                     --
0x008   STATUS           [0]     RW1C    0             REPLY_NO_SLOT                       2 from the reply's grant
                                                                                           (section 4)
0x008   STATUS           [1]     RW1C    0             RELEASE_NO_SLOT                     4 from the release pulse
0x008   STATUS           [2]     RW1C    0             FLIT_ERROR                          3 from the flit (section 3.4)
0x008   STATUS           [3]     RW1C    0             SPILL_WRITE_ERROR                   3 from the response if a refill
                                                                                           credit of its port is held
                                                                                           (section 7.5)
0x008   STATUS           [4]     RW1C    0             SPILL_READ_ERROR                    3 from the response, or 4 when a
                                                                                           write error's NAK beat takes the
                                                                                           next cycle
0x008   STATUS           [5]     RW1C    0             FORWARD_BLOCKED                     2 from the block
0x008   STATUS           [6]     RW1C    0             AXI_PROTOCOL_ERROR                  2 from the response
0x008   STATUS           [7]     RW1C    0             CREDIT_OVERRUN (from 1.3)           3 from the flit (section 3.4)
0x00C   POOL             [7:0]   RO      192           Free reply slots in the pool        --
0x010   RING_BUSY        [7:0]   RO      0             Bit p is 1 while ring p is in use   Rises 2 from the spill grant to
                                                                                           an empty ring (section 12.3).
                                                                                           Falls 2 from the commit (section
                                                                                           12.4), or 3 from the SKIP or DROP
                                                                                           beat (section 12.5), that frees
                                                                                           its last entry
0x100   RING_BASE_p      [31:4]  RW      0             Ring base address, at 0x100 + 8p    --
0x104   RING_SIZE_p      [6:0]   RW      0             Ring entries, at 0x104 + 8p         --
======  ===============  ======  ======  ============  ==================================  ==================================

The implemented bits and the reset value of each whole register are given
below. STATUS has seven bits up to release 1.2 and eight from release 1.3,
and its reset value is 0 in both.

===============  ===============  ============
Register         Bits             Reset value
===============  ===============  ============
CTRL             [0]              0x00000000
RETRY            [15:8], [3:0]    0x00001003
STATUS           [7:0]            0x00000000
POOL             [7:0]            0x000000C0
RING_BUSY        [7:0]            0x00000000
RING_BASE_p      [31:4]           0x00000000
RING_SIZE_p      [6:0]            0x00000000
===============  ===============  ============

The fields follow these rules:

* STATUS bits are sticky, and writing 1 to a bit clears it. Writing 1 to
  bit 7 clears ``CREDIT_OVERRUN`` alone, and writing 1 to bit 2 leaves it
  set. If a bit is set in the cycle of a write that clears it, the set
  wins. A core reset clears every STATUS bit, bit 7 included, and an APB
  reset alone clears none.
* A ring is in use while any of its entries holds a spilled request or a
  failed write that has not yet been freed.
* ``RING_BASE_p`` bits [3:0] read as 0, so rings are 16-byte aligned.
* Bits above [6:0] of a ``RING_SIZE_p`` write are ignored, and a field
  value above 64 is stored as 64.
* A write to a read-only register has no effect and completes without
  error.

An access to an address that is not word-aligned or not in the map
completes with ``apb_pslverr`` and has no effect. A write to any
``RING_BASE_p`` or ``RING_SIZE_p`` while ``RING_BUSY`` is not 0 completes
with ``apb_pslverr`` and is discarded. The number of wait states of an
access is not fixed, because it crosses to ``clk`` and back.

CTRL can be written while traffic runs. The cycle from which a new
``SPILL_ENABLE`` value applies to retry-limit decisions is free. RETRY and
the ring registers must be written while no request is blocked or spilled.

9 Resets
========

9.1 Core reset
--------------

While ``rst_n`` is 0, and until the internal reset ends at most 8 ``clk``
cycles after it rises, the MBM accepts no transfer:

* ``dispatch_req_valid``, ``dispatch_rsp_valid``, ``link<p>_tx_valid``
  and ``link<p>_rx_credit`` are 0.
* ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready`` and
  ``axi_rready`` are 0.
* Flits received on the links are dropped.
* APB accesses complete with ``apb_pslverr`` and have no effect.

A core reset empties all queues, rings and credit counts and the reply
slot pool, and returns the registers to their reset values. The link partners'
credit state and the memory port must be reset by the same ``rst_n``. An
APB access that starts 4 or more ``pclk`` cycles after ``rst_n`` rises
completes normally, and one that starts earlier may still complete with
``apb_pslverr``.

9.2 APB reset
-------------

An APB reset alone resets the APB slave and the handshake between the
clock domains. The registers keep their values, and traffic continues
without a lost, repeated or reordered flit. An access in progress when
``presetn`` falls is abandoned, and whether such a write takes effect is
free. An access that starts in the first ``pclk`` cycle after ``presetn``
rises completes normally.

10 Concurrent Requests
======================

The outcome of each case in which requests meet on one resource is given
below.

==================================================  ==================================================
Case                                                Outcome
==================================================  ==================================================
Two ports wait for one dispatch channel             Age order (section 5.4)
Block and ready of one request in one cycle         The request is blocked
Blocked outcome and request grant at one port       The grant is ignored (section 12.4)
Spill and dispatch of one request head              Never both. A waiting refill buffer entry is
                                                    presented first, and the look-ahead head is
                                                    offered to spill only when none waits
Refilled request and new arrival at one port        The refilled request is presented first. The
                                                    order between sources is free, and a new request
                                                    of a marked source is spilled behind the others
APB access while traffic runs                       Completes normally, except for the ring registers
                                                    below
APB access during a core reset                      ``apb_pslverr``, no effect
Ring register write while any ring is busy          ``apb_pslverr``, write discarded
STATUS event and clearing write in one cycle        The bit stays set
Credit overruns at several ports in one cycle       ``CREDIT_OVERRUN`` and ``FLIT_ERROR`` are set,
                                                    as for one overrun
Reply grant and slot release in one cycle           Both slots are returned
Two or more ports return slots in one cycle         All slots are returned
Returns of one cycle overflow the pool              The pool stays at 192. Returns are counted
                                                    in the order of section 4, and a reply grant
                                                    or release that finds it full sets its bit
Slot returned while a port waits for a slot         The slot can be granted at the end of the cycle
                                                    in which it returns
Write response and read response in one cycle       Both are handled, and the refill beats that they
                                                    cause are delivered one per cycle. The order
                                                    between a write error's NAK and the read's beat
                                                    is free
==================================================  ==================================================

11 Measured Figures
===================

The testbench prints three figures, measured at the pins as below. A cycle
is counted as the first ``clk`` cycle in which a signal is seen.

``FIGURE empty_queue_latency_cycles N``
  The cycles from the cycle in which a flit is valid on ``link<p>_rx_*``,
  with its queue empty and no contention, to the first cycle in which it is
  valid on ``dispatch_*``. The limit is 6.

``FIGURE reply_slot_return_cycles N``
  With the pool empty and port p waiting for a slot, a reply is dispatched
  with the output stage empty. N is the cycle in which the resulting
  request credit pulse is seen on ``link<p>_rx_credit[0]``, minus the first
  cycle in which the reply is valid on ``dispatch_rsp``, plus D (section
  5.3). The limit is 6.

``FIGURE dispatch_flits_per_cycle X``
  The flits accepted on both dispatch channels per cycle over the measured
  window of the sustained workload, with all eight ports loaded and both
  channels ready. The limit is at least 1.99.

12 Partition Ports
==================

12.1 Port list
--------------

The partition ``mbm_port`` has no parameters and the ports below, all on
``clk``. All outputs except ``spare_out[3:1]`` are driven from flops.

=========================  =====  =====  ===================================================
Port                       Dir    Width  Description
=========================  =====  =====  ===================================================
``clk``                    in     1      Core clock
``rst``                    in     1      Synchronous reset, active high, from the top
``scan_en``                in     1      Scan shift enable
``test_mode``              in     1      Test mode, holds the SRAMs without access
``scan_in``                in     4      Scan chain inputs
``scan_out``               out    4      Scan chain outputs
``link_rx_flit``           in     128    Inbound flit
``link_rx_valid``          in     1      Inbound flit valid
``link_rx_ready``          in     1      Link layer counts credits
``link_rx_credit``         out    3      Credit pulse per network
``link_tx_flit``           out    128    NAK flit
``link_tx_valid``          out    1      NAK valid
``link_tx_credit``         in     1      Egress credit pulse
``head_req_valid``         out    1      Request head can be granted
``head_req_next_valid``    out    1      Next request entry valid after a pop
``head_req_epoch``         out    1      Epoch of the request head
``head_req_flit``          out    128    Request head, or the request offered to spill
``head_fwd_valid``         out    1      Forward head valid
``head_fwd_next_valid``    out    1      Next forward entry valid after a pop
``head_fwd_flit``          out    128    Forward head
``head_rsp_valid``         out    1      Reply head valid
``head_rsp_next_valid``    out    1      Next reply entry valid after a pop
``head_rsp_flit``          out    128    Reply head
``grant_req``              in     1      Request head granted
``grant_fwd``              in     1      Forward head granted
``grant_rsp``              in     1      Reply head granted
``outcome_valid``          in     1      Outcome of this port's oldest dispatched request
``outcome_block``          in     1      Outcome is a block (shared by all ports)
``spill_valid``            out    1      Request head is offered to spill
``spill_grant``            in     1      Spill engine takes the offered request
``refill_valid``           in     1      Refill beat for this port
``refill_kind``            in     2      Beat kind (section 12.5)
``refill_flit``            in     128    Beat data (shared by all ports)
``refill_credit``          out    1      Pulse that frees one refill buffer place
``slot_grant``             in     1      Pulse that gives one reply slot
``slot_used``              out    1      Pulse for each request flit received
``slot_return``            out    1      Pulse that returns one slot to the pool
``cfg_spill_enable``       in     1      CTRL.SPILL_ENABLE
``cfg_retry_limit``        in     4      RETRY.RETRY_LIMIT
``cfg_backoff``            in     8      RETRY.BACKOFF
``cfg_ring_size``          in     7      RING_SIZE_p
``status_flit_error``      out    1      Pulse for each dropped flit (section 3.4)
``status_ring_busy``       out    1      The port's ring count is not 0
``spare_in``               in     4      Spare input, drives nothing (section 12.7)
``spare_out``              out    4      Bit 0 carries the credit-drop pulse from release
                                         1.3, bits 3:1 are tied low (section 12.7)
=========================  =====  =====  ===================================================

The link ports follow sections 3 and 6.4. ``scan_out`` is stitched by the
flow.

12.2 Heads and grants
---------------------

A value is visible in cycle c when it is stable during c. A grant that the
top decides in cycle c from the heads visible in c is visible at the port
in cycle c+1.

``head_X_next_valid`` is 1 when, if the head is popped at the end of this
cycle, the next entry is valid in the next cycle (from the look-ahead, a
bank read-data register or the refill buffer). ``head_req_next_valid`` is
0 when the next request entry belongs to a marked source, because that
entry will be offered to spill instead. ``grant_X`` visible in
cycle c means that the flit on ``head_X_flit`` in c is dispatched. The
crossbar samples it in c and the port pops the head at the end of c. If
``head_X_next_valid`` was 1, the next head is valid in c+1.

The top treats a queue that it granted in cycle c-1 as requesting with
``head_X_next_valid`` in cycle c. It grants port p's request queue only
while ``head_req_epoch`` equals the epoch that the top holds for port p.

12.3 Request head and spill
---------------------------

The port presents on ``head_req_flit`` the oldest entry of the refill
buffer that has not been presented, and otherwise the request look-ahead
head. A look-ahead head whose source is marked is not presented. It is
offered to the spill engine with ``spill_valid`` instead, while all of the
following hold:

* The ring count is below ``cfg_ring_size``.
* No refill buffer entry waits to be presented.
* No request of the port from the store is granted and uncommitted.
  Refilled requests may be in flight.

``spill_valid`` and ``head_req_valid`` are never 1 together.

``spill_grant`` visible in cycle c means that the spill engine samples
``head_req_flit`` in c. The port commits the request at the end of c. It
frees the store entry, raises the source count and the ring count, and
records the source in its source FIFO. The top selects at most one spilling
port per cycle, round robin, when the spill engine can take a flit. The top
does not decide a spill grant for port p in a cycle in which
``spill_grant``, ``refill_valid`` or ``outcome_valid`` of port p is
visible, because the head shown in that cycle can still change. A port
therefore spills at most every other cycle.

12.4 Outcomes
-------------

A port allows at most ``INFLIGHT_MAX`` = 8 granted requests without an
outcome. The top returns one outcome for each request that leaves
dispatch, in grant order per port, and at most one outcome per cycle in
all. An outcome with ``outcome_block`` at 0 commits the oldest request.
For a refilled request it also lowers the count of the request's source
(``src`` of its flit), lowers the ring count and pulses
``refill_credit``.

An outcome with ``outcome_block`` at 1 rewinds all granted requests of the
port. The store and the refill buffer each keep the attempt count of their
oldest entry, and after a rewind the refill buffer is presented first. The
port toggles ``head_req_epoch``, ignores a ``grant_req`` visible in the
same cycle, and holds ``head_req_valid`` at 0 for ``cfg_backoff`` cycles,
during which ``spill_valid`` is also 0. The top toggles its epoch for the
port when it sends the block and discards the port's granted requests of
the old epoch before the dispatch pins. They get no outcome. When the
blocked request reaches its limit, the port spills it or NAKs it (section
6.3). A NAK pulses ``slot_return``.

12.5 Refill bus
---------------

The top drives ``refill_flit`` and ``refill_kind`` to all ports and
``refill_valid`` to one port per cycle. The beat kinds are given below.

========  =====  ====================================================================
Kind      Code   Action of the port
========  =====  ====================================================================
DATA      0      Pop the source FIFO and store the refilled request in the refill
                 buffer, in ring order
NAK       1      Send a NAK built from ``refill_flit`` (the whole request, kept by
                 the spill engine until its write response), lower the source
                 count, pulse ``slot_return``. The ring entry stays in use
DROP      2      Pop the source FIFO, lower the count of the popped source and the
                 ring count, pulse ``slot_return``
SKIP      3      Pop the source FIFO and lower the ring count
========  =====  ====================================================================

The source FIFO is popped when a DATA, DROP or SKIP beat arrives, so its
head always belongs to the next of these beats. The NAK beat of a failed
write always comes before the SKIP beat of its entry.

Each beat uses one of the ``REFILL_DEPTH`` = 4 refill credits that the top
holds for each port. The port pulses ``refill_credit`` when the place of
the beat is free again, which is at the commit of a DATA request, when
its NAK is sent on ``link<p>_tx``, and when a SKIP or DROP is done.

12.6 Slots, configuration and status
------------------------------------

``slot_grant`` visible in cycle c raises the allowance at the end of c.
``slot_used`` and ``slot_return`` are one-cycle pulses. The ``cfg_*``
inputs come from the top's registers. ``status_flit_error`` is a one-cycle
pulse, which the top turns into ``STATUS.FLIT_ERROR``. ``status_ring_busy``
drives bit p of ``RING_BUSY``. From release 1.3 ``spare_out[0]`` is a
one-cycle pulse for each credit overrun, in the same cycle as its
``status_flit_error`` pulse, and the top turns the OR of the eight
partitions' pulses into ``STATUS.CREDIT_OVERRUN`` (section 3.4).

12.7 Spare ports
----------------

Each partition has four spare inputs and four spare outputs, so that a
later change can add a signal between a partition and the top in metal
alone. Release 1.2 gives them no function. From release 1.3
``spare_out[0]`` carries the credit-drop pulse, and ``spare_out[3:1]`` and
``spare_in[3:0]`` remain spare. The ports are listed below as of release
1.3.

=========================  =====  =====  ===================================================
Port                       Dir    Width  Description
=========================  =====  =====  ===================================================
``spare_in[3:0]``          in     4      Drives nothing inside the partition. Tied low at
                                         the top on every instance
``spare_out[0]``           out    1      Credit-drop pulse from release 1.3 (section
                                         12.6), 0 during reset. At the top the eight
                                         pulses are ORed into ``STATUS.CREDIT_OVERRUN``.
                                         Tied low and left open at the top up to
                                         release 1.2
``spare_out[3:1]``         out    3      Tied low inside the partition, so they read 0 in
                                         every mode and during reset. Left open at the top
=========================  =====  =====  ===================================================

The spare pins stand on M5 on the spine edge, four tracks (0.192 um) apart
beside the arbitration pins, with ``spare_in`` west of the arbitration
cluster and ``spare_out`` east of it. Their positions are given below in
um from the partition's west edge. They hold in both partition rows,
because the south row is mirrored about the x axis.

======================================================  ==================
Pins, west to east                                      x (um)
======================================================  ==================
``spare_in[0]`` to ``spare_in[3]``                      75.420 to 75.996
``slot_grant`` to ``grant_req`` (arbitration, west)     76.188 to 78.108
``clk``                                                 78.300
``grant_fwd`` to ``head_rsp_next_valid`` (arbitration,  78.492 to 79.452
east)
``spare_out[0]`` to ``spare_out[3]``                    79.644 to 80.220
======================================================  ==================

A spare input has no effect on any output or register of the partition,
and ``spare_out[3:1]`` never change. At the top each ``spare_in`` is tied
low and each ``spare_out[3:1]`` is left open, within reach of a spine
cluster of spare cells. The top's own ports do not change (section 1).
