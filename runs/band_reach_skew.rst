=======================================
Band, Reach and Skew of the New Layouts
=======================================

The layouts of the mended RTL (``runs/rtl_mends.rst``) signed off at every
900 MHz level, but three project checks failed on them: the clock skew
over the hierarchy (118.2 ps in revision A, 137.4 ps in B, limit
100 ps), the partition's utilization (54.75%, band 55 to 56%) and the
partition's spare reach (31.24 um at 900 MHz, 32.67 um at 1 GHz, limit
30 um). The 1 GHz tops also missed setup on the arbiter's ``grant_rsp[7]``
to port 7 (-35.7 ps in A, -11.9 ps in B). This record gives the causes,
the changes and the runs that followed.

1. Causes and Changes
---------------------

1.1 Partition utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

With the HB delay cells free for hold repair, the 900 MHz partition
needed less area for hold, and its area recovery still sized down every
cell on a path with more than 25 ps of slack, after the tree (26.58 um2)
and after global route (15.00 um2), and once more after routing. The
recovery had been added to bring the partition down into its band, and
now took it below. The 900 MHz partition keeps the sizes that repair
chose (``PORT_RECOVER`` 0, ``ROUTED_RECOVER`` 0). The 1 GHz partition
keeps its recovery.

1.2 Partition spare reach
~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster points were covered over the cells of the first placement
alone, and ten clusters reached 30.8 um there already, against an aim of
24 um. Hold buffers at the SRAM pins and repair buffers later filled the
top of the space between the banks, which the first placement had left
nearly empty, and the farthest routed cell lay 31.24 um from ``c02``. The
cover now also samples the free rows every 5 um, outside the SRAMs and
their keep-out, and the partition has twelve clusters. On the same first
placement the cover gave the figures below.

==========  ==========================  ==========================
Clusters    Cover of the cells alone    Cover of cells and rows
==========  ==========================  ==========================
10          30.8 um (32.7 um to rows)   25.7 um
11          30.8 um (31.4 um to rows)   24.3 um
12          21.6 um (30.2 um to rows)   21.6 um
==========  ==========================  ==========================

Twelve clusters add 4.9 um2 (0.04% of the core) and four spare flops.

1.3 Skew over the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1 GHz top's step after detailed routing, which moves a spare flop
whose clock arrives outside the logic registers' span to a nearer leaf
net or puts a buffer ahead of it, now runs in both grades
(``flow/spares/spare_clock.tcl``). On the first 900 MHz top of the new
partitions it delayed three edge-cluster flops, but the skew over the
hierarchy, read with the sign-off's parasitics of both levels, was
158.5 ps. The top's own registers spread over 128.5 ps because five
``u_spill.failed`` flops at the spine came 100 ps after the mean. Their
leaf buffer was fed by a branch that ran from the spine to the south
edge's spare cluster ``e10`` and back, about 170 um of clock wire:

.. code-block:: text

   clknet_leaf_68_clk_tap2_out  loads 5  <- clkbuf_leaf_68   at (420.0, 86.9)
   clknet_5_12__f_clk_tap2_out  loads 2  <- clkbuf_5_12__f   at (421.5,  5.1)
   clknet_4_2_0_clk_tap2_out    loads 2  <- clkbuf_4_2_0     at (420.6,  4.3)
   clknet_leaf_8_clk_tap2_out   loads 2  <- clkbuf_leaf_8    at (433.4, 92.9)

The step now leaves a logic register more than ``CLOCK_OUTLIER`` (40 ps)
from the logic registers' mean out of the span and moves it like a late
spare flop, to the leaf net of a register within 20 um whose arrival is
nearer the mean. The five flops moved from 498.9 to 413.3 ps and
``spare_e10_flop1`` from 444.8 to 420.6 ps in the flow's timing, and
three leaf buffers were removed. The 1 GHz top had no such register and
did not change.

1.4 Setup at the 1 GHz tops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1 GHz tops had missed setup on ``u_arbiter.grant_rsp[7]`` to
``u_port7/grant_rsp`` (-35.7 ps). The flow's routed repair stopped on the
AXI4 outputs, which revision A's flow holds with revision B's extra wire
(``MBM_AXI_OUTPUT_LOSS``) and could not close, and never reached that
path, on which a slew buffer had been sized to an HB delay cell. On the
partitions of this record the 1 GHz top, built by the same flow, meets
setup at sign-off, and the path reads +179.4 ps (+174.5 ps in B). The
partition view's setup arc on ``grant_rsp`` is about 450 to 470 ps as
before, so the gain lies in the top's new route of the path, which was
not compared in detail. No ECO was run.

1.5 Bench at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~

The ``registers`` run's credit overrun window was 60,000 core cycles, and
at 1.000 ns its APB reads took 70 core cycles in place of 63, so the read
sweep ran past the window. The window is now 66,660 ns counted in cycles
of the run's clock (``tb/README.rst``, section 11), and the bench passes
at both grades.

2. Sign-off
-----------

Both grades and revisions were laid out again by ``make port-final
top-final port-revb-final top-revb-final`` and ``make port-1ghz-revb
top-1ghz top-1ghz-revb`` (commit 233b8d7). Each configuration was judged
by a whole sign-off run with ``--record`` in the development build, from
a copy of the tree at commit c99f8fc, whose testbench holds the changes
of ``tb/README.rst`` sections 3.4 and 11, with the build folder shared.
The copies lie outside the project, so the ``lock`` check had no locked
folder there and read N/A; ``signoff lock`` in the checkout gave LOCK
PASS. The release bars were not applied, because they refuse
``--record``. The partitions ran first, four at a time on 3 threads, and
the tops after them, three at a time on 4 threads.

``mbm_top_revb`` was judged by a whole run from the tree of commit
761dde5, whose testbench lacks those changes, and then by a run of
``--only bench,coverage,mutants,gatesim --record`` from c99f8fc, which
passed all four. Three earlier runs were set aside. A whole run of
``mbm_top`` started before its partition's run had ended failed
``levels`` ("no run of its own has judged this GDS") and counted the
top's own power alone (11.5 mW), and it passed ``levels`` when that check
was run again once the partition's run was there. Whole runs of
``mbm_top_1ghz`` (761dde5) and of both 1 GHz partitions (c2defd9) stood open on the
testbench's ``registers`` run at 1.000 ns, and the top failed only on the
pending row for its setup, under which nothing failed. The last line of
each run that counts is given below (``signoff/reports/``).

.. code-block:: text

   SIGNOFF PASS mbm_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mbm_port_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mbm_port_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mbm_port_1ghz_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mbm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mbm_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS mbm_top_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mbm_top_1ghz_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The main figures are compared with those of the first layouts of the
mended RTL (``runs/rtl_mends.rst``) below, setup at SS and hold at FF.

==============================  ====================  ====================
Figure                          First layouts         This record
==============================  ====================  ====================
``mbm_port`` setup, hold        +14.0 ps, +15.1 ps    +13.7 ps, +15.0 ps
``mbm_port`` power              29.6 mW               29.7 mW
``mbm_top`` setup, hold (A)     +11.3 ps, +6.2 ps     +1.5 ps, +9.1 ps
``mbm_top`` setup, hold (B)     +28.4 ps, +6.2 ps     +31.0 ps, +9.1 ps
Power, whole (A / B)            248.4 / 248.9 mW      248.9 / 249.4 mW
Revision B at the top           466 added, 26 moved   510 added, 94 moved
``mbm_port_1ghz`` setup, hold   +13.9 ps, +19.1 ps    +23.8 ps, +19.5 ps
``mbm_top_1ghz`` setup, hold    -35.7 ps, +10.1 ps    +54.4 ps, +10.9 ps
``mbm_top_1ghz_revb`` setup     -11.9 ps, +9.8 ps     +29.8 ps, +10.5 ps
Power, 1 GHz whole (A / B)      275.7 / 276.2 mW      276.7 / 277.2 mW
==============================  ====================  ====================

The 900 MHz top's worst setup path is
``u_spill.write_request_base[0]`` to ``u_spill.write_address[27]``
(+1.5 ps). The five ``u_spill.failed`` flops, now clocked 85 ps earlier,
are not on it.

3. Project checks
-----------------

``make reva-checks``, ``make revb-checks``, ``make spare-check``, ``make
checks-1ghz-reva``, ``make checks-1ghz-revb`` and ``make
spare-check-1ghz`` ran on the runs above and passed. The spare check
first failed on the partition's cluster count alone ("clusters 12, limit
<= 10"), the specification's target of release 1.1, and passed once the
target followed the count derived in section 11.4 of the specification.

==================================  =================  =================
Figure                              900 MHz (A / B)    1 GHz (A / B)
==================================  =================  =================
Skew over the hierarchy, clk, SS    82.0 / 82.9 ps     74.4 / 73.1 ps
Insertion over the hierarchy        450.9 / 451.9 ps   475.3 / 475.5 ps
Flat setup at SS                    +1.6 / +1.8 ps     +53.0 / +28.8 ps
Flat hold at FF                     +7.3 / +6.8 ps     +10.9 / +10.5 ps
Partition utilization               55.03%             55.67%
Partition spare reach               21.96 um           23.97 um
Top spare reach                     32.53 um           32.48 um
SLVT share, chip (A)                5.55%              7.93%
Static IR drop, port + top, VSS     0.23% + 1.18%      0.26% + 1.31%
==================================  =================  =================

4. Not run
----------

``make release`` on a clean checkout was not run, the hand-off files were
not gathered, and no tag was made. The ECO trial patches and the release
1.3 metal patches name cells of the layouts of ``v1.4`` and earlier and
were not run. The four-state simulator did not run the changed bench.
``make ci`` passed on a clean clone of c99f8fc with an empty home folder
in 26 minutes.
