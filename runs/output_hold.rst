Output Hold After a Short Core Reset
====================================

1. Fault
--------

The top gated its seven listed outputs, and each partition its
``link_tx_valid`` and ``link_rx_credit``, with ``rst_n`` alone. The
unit reset stages clear the output flops at the second ``clk`` edge after
the root stage rises, which is edge k + 2 when ``rst_n`` is first low at
edge k. A pulse that ends before then opened the gates on the flops'
pre-reset values: ``dispatch_req_valid`` came back with a forward accepted
before the reset, and ``link<p>_rx_credit`` pulsed while
``link<p>_rx_ready`` was still low, which the link partner counts as a
credit (interface specification, sections 3.2 and 9.1).

2. Mend
-------

Each listed output is now the AND of its flop and an enable. The enable
is the AND of ``rst_n`` and ``reset_done``, the synchronizer's second
stage (without the test bypass) with the root stage inverted, so it is 0
from the fall of ``rst_n`` however short the pulse, and rises with the
root stage's fall, at an edge that clears every output flop
(specification, section 5.2). Each of the 15 loads has its own kit AND
gate (``mbm_reset_gate``), and a kit buffer beside the ``rst_n`` pin drives
the gates' net. The partitions take their enable on their ``rst_n`` pin,
so their RTL and layouts are unchanged.

The paths from the second stage and the root stage through the gates'
second inputs have two cycles in ``func``, because each register changes
while another input holds the gate closed. Two immediate assertions in
``mbm_top`` check the conditions at every edge of every bench run, and
each was seen to fail on a faulty copy of the RTL:

===================================================  ===============================================
Copy                                                 Result
===================================================  ===============================================
``spill_rst`` held at 0                              first assertion fails at 25 ns (``core_reset``
                                                     and ``workload``)
``dispatch_req_valid`` without its reset             second assertion fails at 1,545 ns
                                                     (``core_reset``)
``dispatch_req_valid`` reset to 1                    second assertion fails at 26 ns (``workload``)
===================================================  ===============================================

3. Layouts
----------

The top of each grade was laid out again from synthesis, and revision B
again as an ECO of revision A. The trials below led to the layouts that
were signed off. The figures are the flow's final timing at SS.

===========================================  ===============  ===============
Trial                                        900 MHz          1 GHz
===========================================  ===============  ===============
One shared gate                              met              -246.4 ps
Gate per load, exception on flop names       -5.5 ps          -25.7 ps
Second stage without bypass                  -17.0 ps         met
Own buffer for the gates                     met              met
===========================================  ===============  ===============

* One shared gate: the router placed the enable's logic near the spine's
  middle and its last inverter at x = 493 um, and the path from the west
  ``rst_n`` pin ran east and back west to port 4 (730 ps at its pin).
* The exception first named the two registers by cell name. The layout
  flow rebuilds the top's flops as scan flops at the floorplan, and the
  constraints written at that stage kept only the synchronizer, so
  placement repair worked on a root stage path at -519 ps. The exception
  now names the gates' second input pins.
* With the bypass inside the enable, ``rst_n`` reached the gates' second
  inputs while ``test_mode`` was free in the flow (-312 ps at the 1 GHz
  top's tree stage). The enable now takes the second stage directly.
* The gates shared the ``rst_n`` net with the synchronizers' clear pins,
  which the layout buffers densely against crosstalk: 27 buffers of about
  18 ps each to port 7 at 900 MHz. A trial with a kit buffer beside the
  pin met the east link outputs by 133.7 ps, and both grades now do.

4. Revision B at 1 GHz
----------------------

The new 1 GHz top met setup at sign-off by 0.2 ps (``dispatch_req_block``
to the crossbar's request count), and its revision B missed by 9.2 ps
from ``axi_rvalid`` to the read data clock gate, whose early clock leaves
the path the least time and which has no hold cell for the ECO's trim
step to shrink. The ECO now sizes the AXI4 and dispatch input paths
against budgets 30 ps tighter after the trim: sized for the AXI4 inputs
alone, the worst path moved to ``dispatch_req_block`` at -3.6 ps, and with
both groups (31 cells resized) revision B met by 5.7 ps.

A trial that gave the 1 GHz top's own flow a 15 ps setup margin on the
dispatch inputs met at 27.6 ps at revision A, but its revision B missed by
6.0 ps from ``axi_rid[2]`` to ``axi_protocol_error``, with the AXI4 sizing
margin at 30 ps and again at 45 ps (which resized 3 cells). It was not
taken, and revision A keeps its margin of 0.2 ps.


5. Sign-off
-----------

Every level ended in SIGNOFF PASS in a whole run with ``--record``: the
partitions from a copy of the tree at commit e1f666e, on their layouts of
``runs/band_reach_skew.rst``, which the mend left as they were, and the
tops from one at commit f3c6094, each after its partitions' runs. The
project's checks passed on both grades and revisions. The first top runs
failed two checks, each mended before the runs below:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 92 s
         fail reset/rst_n: rst_n to u_core_reset_sync.stage1: stage 2 of 3 (u_core_reset_sync.stage2)
         must feed one flip-flop of its own clock and nothing else, and feeds axi_arvalid, axi_awvalid,
         axi_bready and 37 more
   FAIL  exceptions   2 of 3 items passed, 1199 s
         fail paths: 2 of 10 exceptions match no path in any mode: set_multicycle_path at
         flow/constraints/mbm_top.sdc:211, set_multicycle_path at flow/constraints/mbm_top.sdc:213

The reset crossing now counts the synchronizer's two stages and lists
the root stage behind them on its own. The exceptions named their paths
with ``-from clk`` as well, and a path search with that filter finds
none, though the timer applied them; without it the same lines cover the
39 outputs. The four routed DEFs stayed byte for byte the same. The 900
MHz revision B top ran 15 minutes after the other three and with fewer
checks at a time, because a fourth run started together with them had
been stopped by the kernel for memory.

=====================================  ====================  ====================
Figure                                 900 MHz               1 GHz
=====================================  ====================  ====================
Top setup, hold (A)                    +30.3 ps, +8.7 ps     +0.2 ps, +8.1 ps
Top setup, hold (B)                    +30.8 ps, +8.7 ps     +5.7 ps, +8.0 ps
Flat setup, hold (A)                   +26.7 ps, +8.8 ps     +0.9 ps, +8.1 ps
Flat setup, hold (B)                   +27.7 ps, +8.8 ps     +10.0 ps, +8.1 ps
Skew over the hierarchy (A / B)        77.0 / 81.7 ps        76.3 / 76.3 ps
Top own cells, placed (A / B)          38,218 / 38,678       38,076 / 38,555
Power, whole design (A / B)            248.3 / 248.9 mW      275.2 / 275.8 mW
Revision B added, resized, moved       460, 594, 140         479, 54, 22
Top mutants caught                     27/30, 19/20          26/30, 19/20
=====================================  ====================  ====================

Before the mend, the tops met setup by 1.5 ps (900 MHz) and 54.4 ps
(1 GHz) at sign-off (``runs/band_reach_skew.rst``). The tops were laid
out again from synthesis, so these figures move with the whole layout
and not with the enables alone. Not run: ``make release`` on a clean
checkout, the hand-off, and the ECO trial and release 1.3 metal patches,
which name cells of the layouts of ``v1.4`` and earlier.
