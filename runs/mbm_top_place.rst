Top level placement
===================

1. Runs
-------

The top level was taken from synthesis through detailed placement and a
setup repair with ``make -f flow/top.mk top-timing``, timed at SS with 5%
derates on cells and nets and 33 ps of setup uncertainty against ideal
clocks. The eight partitions stand as macros. Runs 1 and 2 used a stand-in
abstract of the partition drawn to the first-cut budgets (spine outputs
valid 200 ps after the clock, spine inputs due by 320 ps). Runs 3 to 8 used
the LEF and timing views written from the placed partition, whose arcs hold
the partition's own paths from each pin to its first or last register, so
the top's slack is the flat estimate for every path that crosses the
boundary. Each placed top was then routed globally on M2 to M7 with the
platform's 0.25 layer adjustment to judge the spine.

The table lists the runs that decided something. Hold is the worst hold
slack against ideal clocks, own cells count the top's standard cells
without taps, and overflow is the total global-route overflow.

===  ===========================================  =======  ========  =======  =========  ========
Run  Change                                       WNS ps   TNS ns    Hold ps  Own cells  Overflow
===  ===========================================  =======  ========  =======  =========  ========
1    Budget abstract, stock placement             -300.5   -286.9    42.5     not kept   not run
2    Abstract, stock post-placement repair        -205.7   -153.5    26.7     not kept   not run
3    Partition views, rows in the edge margins    0.0      0.0       20.7     not kept   not run
4    Setup-only repair, barred cells throughout   -76.5    -0.82     19.5     39,278     64,897
5    Global placement without timing drive        -54.7    -0.06     19.5     37,892     not run
6    Revised top RTL, 60 um spine                 -117.9   -8.04     19.4     43,080     5,750
7    70 um spine                                  0.0      0.0       19.4     42,278     1,819
8    No placement regions                         0.0      0.0       19.7     35,029     58
9    As run 8 with a 45 um spine                  0.0      0.0       19.4     34,130     2,658
10   Current RTL, four clk chains, routed views   0.0      0.0       20.0     34,620     524
===  ===========================================  =======  ========  =======  =========  ========

2. Boundary budgets
-------------------

Run 1 missed by 300 ps on signals that one register sends to all eight
partitions: the refill bus from the spill engine at the east end
(``u_spill.refill_flit`` to ``u_port0/refill_flit``, 9 buffer stages, 512
endpoints), the configuration outputs of the register block, the grants,
whose register also masks the 128-bit crossbar slice, and
``outcome_block``. Inside the arbiter, the reply pool update (23 stages)
and the spill selection (24 to 28 stages) missed by 150 to 176 ps. These
were reported against the RTL. With the partition's own views (run 3) the
same paths meet, because the partition presents its outputs at about
125 ps and takes most inputs later than the 320 ps budget.

In run 2 the link outputs of ports 1 and 5 missed by 205 ps. The core was
then the box of the partitions, so the port buffers of the link pins could
only be placed in the spine, 40 to 110 um away from pins that stand 6 um
from their partition pins. The core now reaches to 1.08 um of the die
edge, and a row halo of 3.24 um removes the rows from the 6.2 um channels,
whose short rows would get no taps.

3. Repair at placement
----------------------

The stock post-placement repair fixes hold as well as setup. Against ideal
clocks every path into a partition pin reads as a hold miss of the
partition's internal clock latency, so run 3 gained 3,817 hold buffers. It
also ran before the list of barred cells was read, which let ``xp`` cells
in. The top now runs its own setup-only repair
(``flow/mbm_top/repair_place.tcl``), and ``flow/mbm_top/dont_use.tcl``
bars the cells ahead of the floorplan's repair. Hold waits for the clock
tree.

Timing-driven global placement rebuffered the spine buses while placing
and added 10,600 cells. A plain global placement followed by the setup
repair gave a better slack with 1,400 fewer cells (run 5).

4. Spine height
---------------

At 35 um the spine overflowed on the horizontal layers::

    M2   943898   416998   44.18%   6 / 0 / 12262
    M4   895287   453290   50.63%   5 / 0 / 11746
    M6   578118   288834   49.96%   4 / 0 / 11849
    Total 5789335 1679284  29.01%  15 / 6 / 64897
    7% of the die asks for more than detailed routing can fill, up to 362%

The worst gcells carried 33 wires against 18 tracks, so the spine was
raised to 60 and then 70 um. Runs 6 and 7 carry a revision of the top RTL
with 5,822 instead of 4,990 flops, and run 8 another with 5,827, so the
figures of consecutive runs are not strictly comparable. The placement
regions that held the dispatch registers
at the west end, the arbiter registers at the die centre and the AXI
registers at the east end took only the named registers, so the logic
between them piled up against the region edges. That edge held every
overflow hotspot of runs 6 and 7 (x 235 to 246 um). Without the regions
(run 8) the placer still keeps those registers beside their pins and
their readers, the worst gcell is at 93% and 7,000 fewer cells are needed.
The regions were removed. The dispatch output registers then stand 180
to 265 um from the west edge and the AXI registers 200 to 520 um from it,
and their outputs keep 175 and 160 ps of setup slack, above the 110 ps
that the revised budgets take away.

With a 45 um spine (run 9) the top still met setup, but 0.1% of the die
stood above the routing capacity (worst gcell 107%, total overflow 2,658).
The floorplan keeps 70 um, which leaves room for the clock tree and the
hold buffers still to come. The height should be set again after the
first detailed route.

5. Figures of the last run
--------------------------

The floorplan and placement of run 8 are given below.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Die                            613.44 x 228.96 um
Partition outline              143.694 x 73.44 um, north row R0, south MX
Channels, margins              6.21 um, 5.94 to 10.10 um
Spine                          70.2 um
Own cells (synthesis, placed)  17,468 and 35,029, with 5,827 scan flops
Scan chains                    1,914, 1,914, 1,913 (clk) and 86 (pclk)
Setup at SS, hold (ideal)      WNS 0.0 ps, TNS 0.0 ns, hold +19.7 ps
Global route overflow          58, worst gcell 93%
=============================  ==========================================

6. Open
-------

The own cell count is above the ceiling of 32,000 cells, mostly repeaters
on 128-bit buses that cross 300 to 550 um of spine. The partition views
come from a partition of 12,783 cells, below its planned size, and have
no typical corner, so sign-off's early run counts them as typical-only
and asks for 10% derates. The partition leaves 108 of its outputs without
an arc (tied bits of ``link_tx_flit``), which makes 864 unconstrained
endpoints at the top. No clock tree, hold repair, detailed route,
equivalence check or layout check was run on the top.

A later revision of the top RTL (18,104 cells, 6,239 registers) stopped
the stitch, because its 6,149 scan flops on ``clk`` needed chains of 2,050
flops in the three top chains, above the limit of 2,000::

    [ERROR FLW-0242] 6149 flops need chains of 2050, above 2000

7. Current RTL
--------------

Run 10 placed the current top RTL (17,882 cells after synthesis, 6,239
registers) with the partition's routed views and a partition outline of
156.6 x 79.92 um, which widens the die to 665.28 um. The top now has four
``clk`` chains (``scan_in[35:32]``) of 1,538, 1,538, 1,538 and 1,535
flops and the ``pclk`` chain on ``scan_in[36]`` with 86. Synthesis left
-138 ps on a spill engine path (``u_spill.write_track_read`` to
``u_spill.responded``, 25 levels), which the repair after placement
closed. The overflow of run 10 is that of its global route after the
clock tree (``runs/mbm_top_route.rst``).

Run from the project's Makefile, the top's ``PORT_PLAN`` took the value
that the partition's make include gives the same name, the floorplan
script, and the top's floorplan stopped reading it as the partition's
outline::

    json.decoder.JSONDecodeError: Expecting value: line 1 column 1 (char 0)

The top's partition inputs are now named ``TOP_PORT_PLAN``,
``TOP_PORT_VIEWS``, ``TOP_PORT_LEF``, ``TOP_PORT_SLOW``, ``TOP_PORT_FAST``
and ``TOP_PORT_GDS``.
