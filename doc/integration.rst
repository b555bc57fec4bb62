=====================
MBM Integration Notes
=====================

1 Integration Rules
===================

The MBM is delivered as one hard macro, ``mbm_top``, with its eight
``mbm_port`` partitions inside. Its function and its flow control rest on
the rules below, which the chip around it must keep. The MBM does not check
them, except where a status bit is named.

1. The link layer routes deterministically, so all messages of one source
   and network arrive on one port. The order of such messages at dispatch
   depends on it.
2. Each accepted request causes at most one reply into the MBM. The reply
   may arrive on any port.
3. When the protocol engine completes an accepted request that will cause
   no inbound reply, it pulses ``dispatch_slot_release`` once. A missing
   pulse loses a reply slot until the next core reset, and an extra pulse
   sets ``STATUS.RELEASE_NO_SLOT``.
4. The protocol engine asserts ``dispatch_req_block`` only with a request.
   A block with a forward sets ``STATUS.FORWARD_BLOCKED``.
5. ``rst_n`` also resets the credit state of the link layer on all eight
   links and the memory port behind ``axi_*``. After a core reset no link
   partner holds a credit and the memory has no transaction outstanding.
6. ``link<p>_rx_ready`` is driven by the link layer of port p and is 1 only
   while that link layer is out of reset and counts credits.
7. The link partner of each port returns egress credits on
   ``link<p>_tx_credit`` for the NAK buffer on its side.
8. The spill rings lie in memory that no other master writes, each ring is
   16-byte aligned, and no two rings overlap. RETRY and the ring registers
   are written only while no request is blocked or spilled.

2 Pin Sides
===========

The pins of each interface are placed on the die edges below. Positions are
given from the south-west corner of the 638 x 197 um die.

============================================  ==============  ==================================
Pins                                          Edge            Position (um)
============================================  ==============  ==================================
``link0_*`` to ``link3_*``                    North           x = 60 to 110, 216 to 266,
                                                              372 to 422, 528 to 578
``link4_*`` to ``link7_*``                    South           Same x ranges as ports 0 to 3
``clk``                                       North           x = 319, between ports 1 and 2
``dispatch_*``                                West            Centred on the spine (y = 98.5)
``apb_*``, ``rst_n``, ``pclk``, ``presetn``   West            North of the dispatch pins
``scan_en``, ``test_mode``, ``scan_*``        West            South of the dispatch pins
``axi_*``, revision A                         East            Centred on the spine
``axi_*``, revision B                         South           x = 425 to 638, outside port 7's
                                                              link pins
============================================  ==============  ==================================

The link pins of each port stand over the middle third of its partition,
and the south row keeps the pin order of the north row from west to east.

3 Clock and Reset Roots
=======================

The clock root is the ``clk`` pin on the north edge. The insertion delay
from that pin to each register of the MBM is at most 595 ps, with at most
100 ps of skew, so that the neighbouring blocks can balance their clock
roots against it. ``pclk`` enters on the west edge and has no phase
relation to ``clk``. In the ``shift`` mode both clocks run at 100 MHz.

``rst_n`` and ``presetn`` enter on the west edge. Each may be asserted
asynchronously, and its release is synchronized inside the MBM. Either
reset may be applied alone, with the behaviour given in the MBM Interface
Specification, section 9.

4 Delivered Views
=================

The Makefile builds all views from a clean checkout, for both levels and
both revisions. The views are listed below.

=======================  =====================================================
View                     Content
=======================  =====================================================
GDS                      Merged layout of ``mbm_top`` with the partitions
LEF                      Abstract of ``mbm_top`` and of ``mbm_port``
Liberty                  Timing view per corner, SS (0.63 V, 100 C) and
                         FF (0.77 V, 0 C)
Netlist                  Routed gate-level Verilog of both levels
SPEF                     Extracted parasitics per corner of both levels
SDC                      Constraints per mode, ``func`` and ``shift``
Timing reports           Setup and hold per mode and corner, and flat timing
                         across the hierarchy
=======================  =====================================================

The Liberty views are written one corner at a time from constraints that
give the clock pin no driving cell, so that each view carries the
clock-to-output delays of its corner. The SRAM has only a typical
model, so delays through it in these views are estimates.

5 Revision B
============

Revision B differs from revision A only in its budgets and in the position
of the AXI4 pins. Its dispatch output delay is 555 ps, its link ingress
input delay 610 ps, and ``axi_*`` move to the eastern third of the south
edge. The port list, the function and the registers are unchanged.

Revision B is an ECO of the routed revision A databases with the RTL
unchanged and the clock tree frozen. At most 3% of the instances of each
level are added or moved. Its views carry the names ``mbm_top_revb`` and
``mbm_port_revb``. It is delivered with an instance disturbance report per
level and a comparison that shows the clock-tree cells and connections
matching revision A.

The chip uses revision B only when its revised floorplan is approved, and
revision A otherwise.
