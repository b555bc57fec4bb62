=================
MBM Design Review
=================

1 Findings
==========

The plan of the MBM was reviewed before design work by working concrete
cases through it: ordinary traffic, limits, errors and mode changes, and the
area, timing, clock and power budgets. A second review covered the
protocol rules after the first fixes. All findings were fixed in the
specification. The table below gives each failing case with its severity,
its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A request accepted on port 0 is answered by a reply that arrives on
       port 6. Port 0 never gets its slot back and stops after 192
       requests, while port 6 frees slots that it never reserved.
     - High
     - One pool of 192 reply slots at the top, allowances in the ports,
       and a return from the reply's grant through the pool to a port in
       3 cycles.
     - ``mbm_messages.m``, ``+test=workload``, ``+test=credits``, ``+test=latency``
   * - 2
     - Port 0 streams requests and port 4 replies. Refill reads issued at
       the pop make each look-ahead place turn round in 3 to 5 cycles, so
       dispatch falls to 0.8 to 1.6 flits per cycle at depths 2 to 4.
     - High
     - Refill reads at the grant against an in-flight budget, read-data
       registers counted by ``head_*_next_valid``, and arrivals written
       straight into the look-ahead.
     - ``tests/depth_check.sh`` (depths 2 and 6), ``+test=workload``
   * - 3
     - Request A of source 3 is spilled, the ring reads empty during its
       refill read and the mark clears. Request B of source 3 is
       dispatched before A. A mark cleared per port also held unrelated
       sources back for a long time.
     - High
     - A spill count per source, raised at the hand-off and lowered at the
       refilled request's commit, and a ring count in the port.
     - ``mbm_messages.m``, ``+test=spill``
   * - 4
     - Refilled requests R1 to R3 are granted back to back and R1 is
       blocked. Neither the store nor the ring holds them, so all three are
       lost.
     - High
     - The port keeps each refilled request until it commits, and its ring
       entry is freed only then.
     - ``mbm_dispatch.m``, ``+test=spill``, ``+test=ring_full``, ``+test=block``
   * - 5
     - A link partner holds 40 credits over a core reset and ends with 216
       credits for a region of 192. Stale AXI4 beats after the reset are
       taken as a new refill.
     - High
     - ``rst_n`` also resets the link layer's credit state and the memory
       port, and flits received during a reset are dropped.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - 6
     - A spill write answered with SLVERR is refilled from stale memory. A
       refill read error leaves the source marked for good.
     - High
     - A spill counts as written only on OKAY. A write error NAKs the
       request, and a read error drops the entry, returns its slot, lowers
       its source count and sets a sticky bit.
     - ``+test=axi_errors``
   * - 7
     - The spill enable is cleared while source s has a spilled request,
       and the next request of s is dispatched ahead of it.
     - Medium
     - The enable gates only the spills of unmarked sources. Ring register
       writes while a ring is in use complete with ``apb_pslverr``.
     - ``mbm_messages.m``, ``+test=spill``, ``+test=registers``
   * - 8
     - Grant to pop took 500 ps to the partition and 540 ps inside it, plus
       setup and uncertainty, 1,111 ps before derates (about -87 ps of
       slack).
     - High
     - Inputs from the top arrive by 320 ps, the partition has 500 ps, and
       the pop drives data-side multiplexers instead of clock-gate
       enables.
     - Placed timing of ``mbm_port`` and flat timing of the hierarchy at
       SS (runs/)
   * - 9
     - From a clock root on the west edge the far partition clock pins are
       about 550 um away, which gives 225 to 485 ps of trunk and up to
       735 ps of insertion.
     - Medium
     - ``clk`` enters on the north edge at the die centre, with an H-tree
       on M6 and M7, a double-width rule and LVT buffers.
     - Clock tree runs of both levels and the insertion and skew script
       across the hierarchy (runs/)
   * - 10
     - A core of 144 x 72 um reads 55.1% at synthesis and 58.6 to 63.0%
       after scan, the clock tree, repair and the SRAM hold buffers.
     - Medium
     - The core is sized from the expected routed area (150 x 75 um) and
       the die is 638 x 197 um, derived again after the first route.
     - Utilization check of the routed partition (runs/)
   * - 11
     - A request completed by the protocol engine without an inbound reply
       keeps its slot for good. The pool drains and requests stop.
     - High
     - The input ``dispatch_slot_release`` returns one slot per pulse.
     - ``mbm_messages.m``, ``+test=credits``
   * - 12
     - Seven idle ports take slots from the pool that they never use, and
       the one active port stalls.
     - High
     - A port holds at most 24 unused slots (``SLOT_QUOTA``), and the pool
       gives slots only to ports below it.
     - ``mbm_messages.m``, ``+test=credits``
   * - 13
     - A ring is full, its source is marked and waits to spill more, and
       the refilled requests that would free the ring wait behind it.
     - High
     - The refill buffer is presented ahead of the request look-ahead.
     - ``mbm_messages.m``, ``+test=ring_full``
   * - 14
     - A spill write error frees its ring entry at once, ahead of older
       entries that are still in use, and the ring pointers disagree.
     - High
     - The entry is freed only by an in-order SKIP beat when the refill
       pointer reaches it.
     - ``mbm_messages.m``, ``+test=axi_errors``
   * - 15
     - A refill read error returns wrong data, and the port lowers the count
       of the source named in that data.
     - Medium
     - The port keeps the source of every ring entry in a FIFO in ring
       order and never trusts the read data of a DROP.
     - ``mbm_messages.m``, ``+test=axi_errors``
   * - 16
     - The link layer leaves reset after the MBM, and the initial credit
       pulses sent meanwhile are lost.
     - High
     - Credit pulses wait for ``link<p>_rx_ready``, and the credits due
       are counted until then.
     - ``+test=core_reset``, ``+test=apb_reset``

Findings 1 to 10 are from the first review and findings 11 to 16 from the
second. The bench runs are named by their ``+test`` argument, and the
protocol models are in ``model/murphi/``.

2 Release 1.1 Review
====================

The plan for release 1.1, which narrows the top's spine to meet a die of
at most 145,000 um2, was reviewed in the same way against the as-built
release 1.0. Findings 17 to 20 below are findings 11 to 14 of that review
(Design review of the architecture plan, section Review of the release
1.1 plan).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - At a 46 um spine M6 has about 540 usable tracks against the 625
       wires along the spine centre, before the clock trunk and the pads
       of the grid's via stacks, so the buses cannot stay on M6.
     - High
     - A track budget per layer and height, the buses shared between M4
       and M6, side pins on both layers, and a grid whose stacks no
       longer stand on every rail.
     - Per-layer usage of the global route after the tree at 70.2, 46.17,
       43.47 and 40.77 um (``make top-congestion-STAGE``,
       ``runs/mbm_top_area.rst``)
   * - 18
     - A height judged on a placement-stage route against a figure read
       after the clock tree passes with gcells above capacity, and
       detailed routing then fails after the tree and hold buffers.
     - High
     - Each height is judged on the flow's global route after the tree
       and hold repair, with no gcell above its real tracks, and
       placement routes only against a placement route of the current
       RTL at 70.2 um.
     - Global route after the tree in ``runs/mbm_top_area.rst``, and the
       routing and DRC checks of the ``mbm_top`` sign-off
   * - 19
     - The 394 AXI4 pins need 64.8 um of edge at six tracks a pin, more
       than a 46 um spine, and the east margin cannot widen past 12 um.
     - Medium
     - 280 AXI4 pins stand within the spine on M4 and M6 and 114 beside
       ports 3 and 7 in the 10.15 um east margin, counted in the height
       routes.
     - Pin check of ``flow/floorplan/floorplan.py``, the east end of the
       global route, and the top-channels check of ``make hier-checks``
   * - 20
     - A change to the top's RTL draws new mutants, and a survivor cannot
       get a better test while the testbench is locked.
     - Medium
     - The RTL stays as frozen. A survivor of a justified change is
       listed open with the test it needs.
     - No RTL change in release 1.1; the mutants check of the ``mbm_top``
       sign-off

3 Release 1.2 Review
====================

The plan for release 1.2, which adds spare cells, spare partition ports
and a metal-only ECO stage, was reviewed in the same way against the
as-built release 1.1. Findings 21 to 25 below are findings 15 to 19 of
that review (Design review of the architecture plan, section Review of the
release 1.2 plan).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A spare x1 gate at the reach limit adds 60 to 80 um of wire to the
       path that takes it, more at SS than the slack of the partition's
       and the top's worst paths, and the arbiter's one-cycle grant and
       age update lies in the congested spine centre that the clusters
       kept out of.
     - High
     - A cluster within about 10 um of the pop decode and of the credit
       and slot logic of the partition, small clusters of x2 gates within
       about 10 um of the arbiter's grant and age logic, counted in the
       top's global route after the tree. The spare report gives the
       worst setup slack within each cluster's reach (Message Buffer
       Manager Specification, sections 11.3 to 11.5).
     - Spare report of every level (``make spare-check``), and the top
       trial on a net of the arbiter with its flat setup at SS
       (``runs/metal_eco_trials.rst``)
   * - 22
     - No signal can be added between a partition and the top in metal,
       because a new pin changes the ports, LEF and views of all eight
       instances.
     - Medium
     - Four spare inputs and four spare outputs a partition on the spine
       edge, tied inside and at the top (specification, section 11.6).
     - The partition trial that wires a spare input pin to a spare gate,
       with its frozen check, and the ports of the MBM Interface
       Specification, section 12.7
   * - 23
     - The router moves neighbouring nets and the clock trunks whatever
       their wire type, and the frozen clock-tree item compares cells,
       places and sinks only, so a patch can change the tree's wiring,
       and with it hold and skew, with no cell left to repair them.
     - Medium
     - The stage routes the patch with every other net held as special
       wiring, and fails when a net outside the patch was rerouted (MBM
       Integration Notes, section 7.3).
     - Nets rerouted, skew over the hierarchy and hold at FF in both
       modes of each trial (``runs/metal_eco_trials.rst``)
   * - 24
     - Revision B has no metal-only path: a patch of revision A followed
       by a rebuild of revision B reruns its sizing against the 555 ps
       budget, so its cells leave its masks, and its AXI4 repeaters split
       nets that a patch for revision A names.
     - High
     - Each patch is applied to each revision's own released database,
       and revision B is never rebuilt from a patched revision A
       (integration notes, section 7.4).
     - The trial on the released ``mbm_top_revb`` database, with its
       base layers checked against that database
       (``runs/metal_eco_trials.rst``)
   * - 25
     - The top's 40 um reach cannot be met from the spine alone: the
       link port buffers and the clock root stand in the north and south
       margins, about 80 um from the spine.
     - Medium
     - One cluster beside each of the eight link pin fields and one by
       the clock root (specification, section 11.5).
     - Spare report of ``mbm_top`` and ``mbm_top_revb`` over every
       standard cell, the margins' port buffers included

4 Release 1.3 Review
====================

The plan for release 1.3, which adds ``STATUS[7]`` ``CREDIT_OVERRUN`` as a
change built in metal alone on the release 1.2 layouts of both revisions,
was reviewed in the same way against the as-built release 1.2, and read a
second time for the same kinds of failure. Findings 26 to 32 below are
findings 20 to 26 of that review (Design review of the architecture plan,
section Review of the release 1.3 plan).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - Each spare output of the 1.2 partition is driven by its own tie
       cell. Joining a spare buffer to the port net gives it two drivers,
       and moving the tie's output leaves a net with no load, so the stage
       refuses the patch either way. No trial had used a spare output or a
       spare flop.
     - High
     - Patch statements ``open`` and ``port`` to leave a tie output open
       and move a port net, each with a reject case, and a trial of a
       spare flop and a spare output through the stage and the frozen
       check before the release patches (MBM Integration Notes, sections
       7.2 and 7.5).
     - ``make eco-reject-check``, and the trial's record
       (``runs/metal_eco_trials.rst``)
   * - 27
     - The 1.3 top would merge the 1.2 partition GDS, which must stay for
       the base rebuild of the tops. The shipped top would hold partitions
       with ``spare_out[0]`` still tied low, bit 7 would never set, and the
       top's LVS, which traces only to the partition pins, would not see
       it.
     - High
     - The patched partition in its own build folder with its GDS, LEF and
       views, and both tops' ECO stages, GDS merges, sign-off macro
       entries and hand-off pointed at it (integration notes, section
       7.6).
     - Sign-off of both tops on the merged GDS, and the gate-level runs
       that set bit 7 from every port
   * - 28
     - The ``registers`` run sends a forward flit on port 3 before its
       credits and expects STATUS to read exactly ``0x04``. On 1.3 it
       reads ``0x84``, so the bench, the gate-level runs and the mutants
       fail, while every other STATUS check masks bit 7 away.
     - Medium
     - An expected value that the 1.3 specification changes is updated to
       it, the masks are widened to all eight bits, and each edit is
       listed with its reason.
     - The bench at both levels, and the gate-level runs on both final
       netlists
   * - 29
     - ``SDFHx1`` has no reset pin and the core resets synchronously, but
       the bit-7 flop had only a clear gate and a read-back gate. After an
       overrun and a core reset bit 7 would read 1, gate-level runs from
       all ones would see it set, and equivalence would fail.
     - Medium
     - The flop's ``D`` carries the reset, the set and the held value less
       its write-1 clear, with the set winning, and the flop comes from a
       ``clk`` cluster (specification, section 12.5).
     - Reset simulation of both tops, and a core-reset run that reads
       STATUS after an overrun
   * - 30
     - With 1.3 in ``rtl/`` and 1.2 copies kept for the base, the base
       synthesis reads other files and could change its netlist, which
       would only show as a DEF mismatch at the end of a 40-minute layout.
     - Medium
     - The design of record moves to 1.3, the base synthesis reads a
       committed snapshot of the touched 1.2 files, and its netlist is
       compared by full SHA-256 with 1.2's before placement, the routed
       DEF again before a patch (specification, section 12.3).
     - The base-rebuild check in ``make signoff``
   * - 31
     - With one more register stage on the OR along the spine, bit 2 sets
       one edge before bit 7. A read between them shows a credit drop as a
       plain flit error, and a write of ``0x84`` on the second edge clears
       bit 2 while bit 7's set wins.
     - Medium
     - With such a stage the set of ``FLIT_ERROR`` from a credit drop is
       delayed by the same stage. The routed estimate found the OR closes
       in one cycle, so there is no stage and both bits load on one edge
       (specification, section 12.2).
     - A bench check that reads STATUS on every cycle after a credit drop
       until both bits are set, and the run record "Credit overrun timing
       estimate" (``runs/credit_overrun_timing.rst``)
   * - 32
     - Revision B's judgment against revision A with the logic kept fails
       from revision A's 1.2 base on the OR chain and bit 7, and at the
       partition the two DEFs are byte-equal, which the sign-off command
       refuses as a start.
     - Medium
     - The top starts from revision A's 1.3 patched DEF and the partition
       from revision A's 1.3 netlist, and revision B's patch takes the
       same spares and connections as revision A's (integration notes,
       section 7.6).
     - The second frozen configurations of both revision B levels in
       ``make signoff``

The review's minor points are covered as follows. The partition's pulse
flop and its buffer stand near the spine edge, within the budget of about
170 ps (specification, section 8.2). The base hashes are kept in full
rather than as the 12-digit prefixes of the 1.2 run record, and a frozen
table that keeps the logic is not used to judge the change.

5 Release 1.4 Review
====================

The plan for release 1.4, which adds a 1 GHz speed grade of both
revisions beside the 900 MHz grade, was reviewed against the as-built
release 1.3 for failures in operation, at limits and mode changes, and
against the budgets. Findings 33 to 37 below are findings 27 to 31 of
that review (Design review of the architecture plan, section Review of
the release 1.4 plan).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The partition's band is held by the routed repair's area recovery,
       which acts only above 1% of the period of setup slack. At 1 GHz it
       does not run, and 55.65% leaves about 40 um2 for upsizing and the
       hold buffers that follow a threshold swap.
     - High
     - Threshold swaps close setup before any upsizing, the HB delay cells
       pad hold, and a path-by-path area recovery sizes down every logic
       cell whose paths keep 35 ps, after each repair before routing
       (integration notes, section 8.3).
     - The utilization check on the routed 1 GHz partition, and the run
       record "1 GHz grade closure" (``runs/grade_1ghz_closure.rst``)
   * - 34
     - The 900 MHz base build reads ``rtl/``, ``tools/`` and ``flow/``
       outside ``base/``, while the grade's levers lie in those files, so
       an edit for the grade can move the 900 MHz DEFs unseen until
       ``make signoff``. The 1.3 DEF hashes were kept as prefixes only.
     - High
     - The grade has its own settings, don't-use lists, hooks and
       constraints, a shared file is changed only after its 1.2 version
       stands in ``base/``, and the four patched 900 MHz DEFs are held to
       the full SHA-256 of a rebuild of ``v1.3``.
     - A clean-checkout ``make signoff`` printing six base passes and four
       patched-DEF matches
   * - 35
     - ``make release`` gathers the hand-off only if every level passes
       under the release bars, so a pending 1 GHz grade would leave the
       900 MHz grade without its hand-off. The locked pending row ``*``
       would let a 900 MHz failure read SIGNOFF OPEN and exit 0.
     - Medium
     - The project's pending list narrows the row to the 1 GHz levels, and
       the release bars apply per grade. A grade with pending rows runs
       without them and is reported as not signed off.
     - The release demonstrations of the run record "Release 1.4"
       (``runs/release_1_4.rst``)
   * - 36
     - Revision B of the grade has no margin. Its ECO may only size cells,
       and the AXI4 ports lose 88 ps on outputs and 26 ps on inputs to the
       south-edge wires.
     - High
     - Revision A's layout flow meets the dispatch outputs at 555 ps and
       the AXI4 ports with the wire delays added, and sign-off reads the
       base budgets as they stand.
     - Revision B's flat setup at SS on ``dispatch_*`` and ``axi_*``, and
       the frozen check's disturbance (``runs/mbm_top_1ghz_revb.rst``)
   * - 37
     - At 1 GHz the sign-off holds the registers on port paths within
       50 ps of their mean arrival, and the 1.0 top read 50.0 ps. Useful
       skew spent there, or a tree inherited by revision B, fails it.
     - Medium
     - No useful skew on port registers. The trial's tree was read at
       20.1 ps at SS before any change, so the 1.3 tree settings stand.
     - The port skew items of both grade top sign-offs at SS and FF

The review's minor points are covered as follows. The route gate compares
the top's placed global route with a placement-stage route of the 1.3 top
rerun as the baseline (``runs/grade_1ghz_trial.rst``, section 4). The
grade's arbiter trial patch finds its net through the register
``u_arbiter.main_older[44]`` and is judged with a trial configuration that
includes the grade's limits. The arbitration pins and the clock-gate
master were not used as levers.
