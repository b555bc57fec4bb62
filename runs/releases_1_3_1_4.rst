==========================================
Releases 1.3 and 1.4 as Released
==========================================

The sections below describe releases 1.3 (tag ``v1.3``) and 1.4 (tag
``v1.4``) and the layouts that their release runs signed off. They stood
in the README of the project until the layouts of the current RTL
replaced those releases' layouts, and are kept here unchanged but for the
numbering of their sections and the paths of their images. References
to "section 1" or "section 5" point to the README of that time. The
release runs themselves are recorded in ``runs/release_1_3.rst`` and
``runs/release_1_4.rst``.

1 Release 1.4, the 1 GHz Grade
==============================

Release 1.4 is commit ab6f36b, tagged ``v1.4``. It adds a 1 GHz speed
grade of both revisions beside the 900 MHz grade of release 1.3: the 1.3
RTL implemented again from synthesis at a 1.000 ns clock, with the same
pins, outlines, SRAMs and budgets in ps (specification, section 13;
integration notes, section 8). ``make release`` on a clean checkout of
ab6f36b ran both grades side by side in 164 minutes and ended with exit
status 0 (``runs/release_1_4.rst``, section 2). The figures below come
from that run unless a row names another.

* The 900 MHz grade is signed off again. Its four patched routed DEFs
  equalled those of ``v1.3`` by full SHA-256
  (``eco/credit_overrun/release_1_3.sha256``), and ``mbm_port``,
  ``mbm_top``, ``mbm_port_revb`` and ``mbm_top_revb`` ended in SIGNOFF
  PASS under the release bars, with the two second judgments of revision
  B and the project's checks.
* The 1 GHz grade is not signed off. Its layouts meet timing at every
  level, in both revisions and flat, and pass every layout, timing,
  power, IR, DRC and LVS check of the sign-off and every project check,
  the skew over the hierarchy and the spare report included. One cause
  keeps it open (section 4): the locked testbench fails its
  ``registers`` run at a 1.000 ns clock, which leaves the bench,
  coverage, mutant and netlist runs of its four levels open, and with
  them the tops' ``levels`` item, which needs the partitions' own runs
  to pass. ``make
  release`` therefore runs the grade without the release bars, reports
  it as not signed off and gathers its hand-off in ``build/handoff_1ghz``.
* Release 1.3 stays buildable from ``v1.3`` (commit d379bd6), and older
  releases from ``v1.2``, ``v1.1`` and ``v1.0``.

The two grades are compared below. The 1 GHz figures come from the
release 1.4 run's sign-offs and project checks, and the 900 MHz figures
from the release 1.3 run.

===========================================  ========================  ========================
Figure                                       900 MHz (release 1.3)     1 GHz (release 1.4)
===========================================  ========================  ========================
Clock period in ``func`` at SS               1,111 ps                  1,000 ps
Partition cells, synthesized, placed         17,865, 24,614            17,655, 24,438
Top own cells, synthesized                   17,915                    18,492
SLVT share, partition, top, chip             1.80%, 5.28%, 2.36%       7.81%, 10.52%, 8.26%
Partition utilization (routed)               55.65%                    55.52%
Partition setup at SS, hold at FF            +12.5 ps, +16.4 ps        +48.4 ps, +19.4 ps
Top setup, hold (A)                          +40.9 ps, +10.8 ps        +30.4 ps, +8.4 ps
Top setup, hold (B)                          +42.4 ps, +10.9 ps        +20.0 ps, +8.4 ps
Flat setup, hold (A)                         +40.9 ps, +10.8 ps        +30.4 ps, +8.4 ps
Flat setup, hold (B)                         +45.9 ps, +10.9 ps        +27.8 ps, +8.4 ps
Port skew at the top, SS and FF (A)          23.3 ps                   49.1 ps, 38.9 ps
Skew over the hierarchy (A / B)              69.7 / 69.8 ps            78.9 / 81.4 ps
Insertion over the hierarchy (A / B)         453.2 / 453.4 ps          471.8 / 474.4 ps
Power, partition                             29.7 mW                   32.8 mW
Power, whole design (A / B)                  248.9 / 249.4 mW          275.1 / 275.6 mW
Static IR drop, partition + top, VDD / VSS   0.28% + 1.16%,            0.26% + 1.28%,
                                             0.23% + 1.18%             0.26% + 1.31%
Revision B added or moved, top               1.14%                     1.12%
===========================================  ========================  ========================

The 1 GHz partition closes setup with threshold swaps before it sizes
up, pads hold with the HB delay cells and gives area back path by path,
and the grade's top meets revision B's dispatch and AXI4 needs in its
own flow (``runs/grade_1ghz_trial.rst``, ``runs/grade_1ghz_closure.rst``).
After detailed routing, the top moves the spare flops of its margin
clusters whose clock comes outside the logic registers' span to a nearer
leaf, or puts a buffer ahead of them, and its spare clusters are aimed
at the whole spine; the skew over the hierarchy fell from 104.1 to
78.9 ps and the top's spare reach from 43.90 to 32.43 um
(``runs/grade_1ghz_spares_clock.rst``). The top's port skew at SS rose
with the new tree to 49.1 ps, within 1 ps of its 50 ps limit. The paths that cross
a partition pin in one cycle are split between the levels in the budget
table of the integration notes, section 8.2.

Four findings on release 1.3 were traced first. The frozen check's
``cells_removed`` of 1 at the partition comes from the check writing its
own netlist from the DEF and dropping a cell with no connected pin, the
tie left open by the patch; the stage's netlist holds the instance, and a
count of 0 would need a net on the tie's output, which changes the
patched DEF, so the DEF was kept (``runs/patched_netlist_and_budget.rst``).
The project's reading of ``spare_out[0]`` now uses the sign-off's timer
and budget register and gives +23.1 ps, the sign-off's own figure. The
hierarchy skew of 69.7 ps against 73.1 ps in release 1.2 comes from the
metal patch's spine routes beside the west clock trunk, so 73.1 ps
describes the tree. The partition's 672 extra cells in 1.3 come from the
170 ps budget of ``spare_out[0]`` in synthesis, not from the RTL
(``runs/skew_and_cells_1_3.rst``).

2 Release 1.3, the 900 MHz Grade
================================

Release 1.3 is commit d379bd6, tagged ``v1.3``. It adds
``STATUS[7]`` ``CREDIT_OVERRUN``, which tells a link partner that overran
its credits from a malformed flit, as a functional change made in metal
alone on the routed release 1.2 layouts of both revisions. Each partition
drives a registered credit-drop pulse on its spare output ``spare_out[0]``,
and the top ORs the eight pulses into the new bit. The change takes 4
spare cells in each partition and 14 at the top, reroutes 9 nets in the
partition and 43 at the top, and changes the metal and via masks only.
The cells, their places, the fill, the pins, the outline and the clock
tree are those of release 1.2 (``runs/credit_overrun_1_3.rst``).
``make release`` on a clean checkout of d379bd6 rebuilt the release
1.2 layouts from the base snapshot, checked them against the release 1.2
hashes, applied the metal patches, ran the four whole sign-offs under the
release bars, the second judgments of revision B, the project's own
checks on both revisions and the spare report, and gathered the hand-off
files in 120 minutes (``runs/release_1_3.rst``). The figures
below come from that run, unless a table names another run.

* ``mbm_port``, ``mbm_top``, ``mbm_port_revb`` and ``mbm_top_revb`` are
  signed off: each whole sign-off ends in SIGNOFF PASS
  (``signoff/reports/``), with a frozen check against that revision's own
  release 1.2 layout that keeps the base layers, pins, outline, ports and
  clock tree. The equivalence check proves each patched netlist equal to
  the synthesis of the 1.3 RTL.
* Revision B keeps its rules against revision A of release 1.3: the
  second judgments (``signoff/mbm_top_revb_against_a.toml`` from revision
  A's 1.3 routed DEF, ``signoff/mbm_port_revb_against_a.toml`` from its
  netlist) find the clock tree, ports and logic unchanged, with 468 cells
  added, 169 resized and 31 moved at the top (1.14%), as in release 1.2.
  Revision B was patched on its own 1.2 layout with its own patch, which
  takes the same spares with the same connections as revision A's.
* The OR of the eight partitions closes in one cycle with more than
  530 ps to spare, so bit 7 and ``FLIT_ERROR`` load on the same edge. This
  was decided from a routed estimate on the release 1.2 top before the RTL
  was written (``runs/credit_overrun_timing.rst``).
* The base layouts are built from ``base/``, the release 1.2 sources of
  the files that release 1.3 changes, and each synthesized netlist and
  routed DEF must equal release 1.2's by full SHA-256
  (``base/release_1_2.sha256``) before a patch is applied.
* The bench passes all eleven runs at both levels, with the credit
  overrun driven at each port in turn and STATUS read on every cycle
  after a drop. The mutant checks catch 27 of 30 and 19 of 20 at the top
  and 28 of 30 and 17 of 20 in the partition, as in release 1.2
  (``tb/README.rst``).
* The project's own checks pass on both levels of both revisions: scan
  shift through every chain, with the two used spare flops still in
  theirs, the four-state reset simulation, the seeded replay, flat timing
  and the clock over the hierarchy with the patched partition under the
  patched top, the SLVT share, the partition utilization, the top
  channels, the IR split and the spare report, which counts only unused
  spares.
* Release 1.2 stays buildable from its tag ``v1.2`` (commit 0808cb7), and
  release 1.1 from ``v1.1`` (commit 602f270).

The figures of release 1.2 and release 1.3 are compared below. Those of
release 1.2 come from its ``make release`` run.

=========================================  ========================  ========================
Figure                                     Release 1.2 (0808cb7)     Release 1.3
=========================================  ========================  ========================
Partition cells, synthesized, routed       17,193, 24,614            17,865, 24,614
Top own cells, synthesized                 17,907                    17,915
Top own cells, routed (A / B)              38,455 / 38,923           38,455 / 38,923
Spares used and left, partition            0, 200                    4, 196
Spares used and left, top (A and B)        0, 1,108                  14, 1,094
Nets rerouted, partition and top           --                        9, 43
Masks changed, partition                   --                        M1 to M6, V1 to V5
Masks changed, top (A and B)               --                        M1 to M7, V1 to V6
Partition setup at SS, hold at FF          +12.7 ps, +16.4 ps        +12.5 ps, +16.4 ps
Top setup at SS, hold at FF (A)            +38.9 ps, +10.8 ps        +40.9 ps, +10.8 ps
Top setup at SS, hold at FF (B)            +45.2 ps, +10.9 ps        +42.4 ps, +10.9 ps
Flat setup at SS, hold at FF (A)           +38.9 ps, +10.8 ps        +40.9 ps, +10.8 ps
Flat setup at SS, hold at FF (B)           +48.7 ps, +10.9 ps        +45.9 ps, +10.9 ps
New paths, least setup and hold            --                        see below
Skew over the hierarchy (A / B)            73.1 / 73.2 ps            69.7 / 69.8 ps
Insertion over the hierarchy (A / B)       453.2 / 453.3 ps          453.2 / 453.4 ps
Power, partition                           29.7 mW                   29.7 mW
Power, whole design (A / B)                248.9 / 249.4 mW          248.9 / 249.4 mW
Reach, partition and top                   25.9 um, 33.3 um          25.9 um, 33.3 um
Revision B added or moved, top             1.14%                     1.14%
=========================================  ========================  ========================

The synthesized counts of release 1.3 are those of the 1.3 RTL, which is
the reference of the equivalence check. The layouts keep the cells of
release 1.2, because the change only rewires spares. On the new paths
the least setup slack at SS is +280.0 ps at the top (the read-back into
``response_data[7]``; +279.3 ps in revision B) and the least hold slack
at FF +39.3 ps (+39.4 ps), and the paths from the partitions' pins to the
bit's flop have +529 ps or more. In the partition the project's own
reading gives ``spare_out[0]`` +1.5 ps against its 170 ps budget, where
the sign-off, counting the budget from another reference register, has
it outside its five worst endpoints (+20.3 ps and more) and the level's
worst at +12.5 ps (``runs/credit_overrun_1_3.rst``). The hierarchy
checks read the skew as 69.7 ps where the release 1.2 record gives
73.1 ps for the same clock tree; the difference was not traced.

The spares of each level are drawn below over the routed layout, with
each cluster named and the farthest cell joined to its cluster. The
pictures are written by ``make spare-check`` (``build/spares/<level>/``)
and copied to ``doc/images/``.

.. image:: ../doc/images/mbm_top_spares.png
   :width: 600
   :alt: Spare clusters of mbm_top over its routed layout

.. image:: ../doc/images/mbm_port_spares.png
   :width: 400
   :alt: Spare clusters of mbm_port over its routed layout

The layout of revision B, with the AXI4 pins on the south edge, is shown
below.

.. image:: ../doc/images/mbm_top_revb.png
   :width: 600
   :alt: Routed mbm_top of revision B

3 Targets and Results of Release 1.3
====================================

The table gives each target of the specification against the figure that
release 1.3 measured and the run that produced it. The current design's
figures are those of section 1 and ``runs/band_reach_skew.rst``. Figures of the SRAMs rest on the kit's
typical-only fakeram model and are estimates (``doc/integration.rst``,
section 6.4).

=====================================  ==================  ===============================  ===============================
Target                                 Limit               Measured                         Run
=====================================  ==================  ===============================  ===============================
Partition setup at SS, hold at FF      1.111 ns, 0 ps      +12.5 ps, +16.4 ps               mbm_port sign-off
Top setup at SS, hold at FF            1.111 ns, 0 ps      +40.9 ps, +10.8 ps               mbm_top sign-off
Flat setup at SS, hold at FF           1.111 ns, 0 ps      +40.9 ps, +10.8 ps               ``make reva-checks``
Revision B partition, setup, hold      1.111 ns, 0 ps      +12.5 ps, +16.4 ps               mbm_port_revb sign-off
Revision B top, setup, hold            1.111 ns, 0 ps      +42.4 ps, +10.9 ps               mbm_top_revb sign-off
Revision B flat setup, hold            1.111 ns, 0 ps      +45.9 ps, +10.9 ps               ``make revb-checks``
Revision B link inputs, partition      650 ps budget       +174.9 ps                        partition ECO, flow timing
Revision B dispatch outputs, top       555 ps budget       +111.5 ps                        top ECO, flow timing
Revision B added or moved instances    <= 3% a level       0% port, 1.14% top               both frozen checks
Revision B clock tree                  unchanged           0 changes at both levels         both frozen checks
Release 1.3 base layers and tree       as in 1.2           0 changes at all four levels     four frozen checks
Release 1.2 base, SHA-256              equal to 1.2        4 DEFs and 2 netlists equal      ``make signoff``
Dispatch throughput                    >= 1.99 flits/cyc   2.000                            bench ``workload``
Empty-queue latency                    <= 6 cycles         5                                bench ``latency``
Reply slot return                      <= 6 cycles         3                                bench ``latency``
Two streams at depths 2 and 6          >= 1.99 flits/cyc   2.000 and 2.000                  ``make depth-check`` on d712189
Skew over the hierarchy, clk at SS     <= 100 ps           69.7 ps (A), 69.8 ps (B)         ``make reva-checks``
Insertion over the hierarchy, clk, SS  <= 595 ps           453.2 ps (A), 453.4 ps (B)       ``make reva-checks``
Partition clock skew, latency          100 ps, 595 ps      20.9 ps, 162 ps                  mbm_port sign-off
SLVT share of cells                    <= 28%              1.80% port, 5.28% top (5.21%     ``make reva-checks``
                                                           in B), 2.36% chip
Partition utilization (routed)         55.0% to 56.0%      55.65%                           mbm_port sign-off
Partition outline                      <= 12,520 um2       12,515.5 um2 (156.6 x 79.92 um)  mbm_port sign-off
Top outline                            <= 145,000 um2      144,957.9 um2 (665.28 x          mbm_top sign-off
                                                           217.89 um)
Plain top channels                     <= 12 um            10.15 um (widest)                ``make reva-checks``
Static IR drop, partition + top        1.0% + 2.0%         0.28% + 1.16% VDD,               both sign-offs, ``ir-split``
                                                           0.23% + 1.18% VSS, both
                                                           revisions
Scan chains                            <= 2,000 flops      4 x 1,286 a partition, at most   ``make scan-check``
                                                           1,564 at the top
Partition cells, synthesized, routed   22,000 (estimate)   17,865, 24,614                   mbm_port sign-off
Top own cells, synthesized, routed     16,000 (estimate)   17,915, 38,455 (A), 38,923 (B)   both top sign-offs
Whole design, synthesized, routed      about 192,000       160,835, 235,367 (A), 235,835    all four sign-offs
                                       (estimate)          (B), each with 32 SRAMs
Partition layers                       M1 to M6            routing check passed             mbm_port sign-off
Top layers, supply layers              M7, M9              routing check passed             mbm_top sign-off
Power, partition and whole             none                29.7 mW, 248.9 mW (A),           both sign-offs
                                                           249.4 mW (B)
Line and branch coverage               >= 90%              100%, 100%                       both sign-offs
Spare reach, partition                 <= 30 um            25.9 um, 10 clusters             ``make spare-check``
Spare reach, top (A and B)             <= 40 um            33.3 um, 56 clusters             ``make spare-check``
Top spare cells                        >= 1% of synth.     1,108 of 17,915 (6.2%)           ``make spare-check``
Spare flops on pclk                    >= 4                4                                ``make spare-check``
=====================================  ==================  ===============================  ===============================

The cell counts are standard cells without the SRAMs, taps, fillers and
decaps. The planned sizes were estimates until the first synthesis. The
plan was then corrected to the synthesized counts at look-ahead depth 6,
the top of its accepted range of 2 to 6 and the depth whose first
synthesis came nearest the planned 22,000 cells, as recorded in the
partition sizing run (``runs/mbm_port_sizing.rst``). After routing, most
of the top's own cells are repeaters on the 128-bit spine buses.

The revision B dispatch outputs are read in the ``func`` mode at SS by
the ``mbm_top_revb`` sign-off, whose timing reports list each output
against its 555 ps budget. The flow's own timing at the end of the ECO
read +91.6 ps for the same ports.
