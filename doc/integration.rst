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
   No reply or release of a request accepted before a core reset reaches
   the MBM after it.
6. ``link<p>_rx_ready`` is driven by the link layer of port p and is 1 only
   while that link layer is out of reset and counts credits. The link
   layer's credit state is reset only with ``rst_n``.
7. The link partner of each port returns egress credits on
   ``link<p>_tx_credit`` for the NAK buffer on its side.
8. The spill rings lie in memory that no other master writes, each ring is
   16-byte aligned, and no two rings overlap. RETRY and the ring registers
   are written only while no request is blocked or spilled.

2 Pin Sides
===========

The pins of each interface are placed on the die edges below. Positions are
given in um from the south-west corner of the 665.28 x 217.89 um die of the
routed layout (release 1.1). Side-edge pins stand on M4 and M6, link and
clock pins on M5.

============================================  ==============  ==================================
Pins                                          Edge            Position (um)
============================================  ==============  ==================================
``link0_*`` to ``link3_*``                    North           x = 69.4 to 107.1, 232.2 to 270.0,
                                                              395.1 to 432.8, 558.0 to 595.7
``link4_*`` to ``link7_*``                    South           Same x ranges as ports 0 to 3
``clk``                                       North           x = 332.5, between ports 1 and 2
``dispatch_*``                                West            y = 87.5 to 130.4, within the
                                                              spine (85.9 to 132.0)
``apb_*``, ``rst_n``, ``pclk``, ``presetn``   West            y = 134.8 to 214.5
``scan_en``, ``test_mode``, ``scan_*``        West            y = 3.7 to 82.9
``axi_*``, revision A                         East            y = 76.6 to 141.3, 280 of them
                                                              within the spine
``axi_*``, revision B                         South           x = 453.7 to 663.2, on both sides
                                                              of port 7's link pins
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
Spare list               Every spare cell of each level, used or unused
                         (section 7.1)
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

The AXI4 pins of revision B stand on M5 at x = 453.71 to 663.18 um of the
south edge, 0.432 um apart, in the order given in the Message Buffer
Manager Specification, section 10.4. Their wires cross ports 6 and 7 on
M7, which revision A keeps free of top wiring for them.

Revision B is an ECO of the routed revision A databases with the RTL
unchanged and the clock tree frozen. At most 3% of the instances of each
level are added or moved. Its sign-off configurations are ``mbm_top_revb``
and ``mbm_port_revb``, and its views keep the cell names of revision A. It
is delivered with an instance disturbance report per level and a
comparison that shows the clock-tree cells and connections matching
revision A.

The chip uses revision B only when its revised floorplan is approved, and
revision A otherwise.

6 Hand-off Files
================

6.1 Folders
-----------

``make handoff`` gathers the files of both revisions into
``build/handoff/<revision>/<level>/``, with ``reva`` and ``revb`` as the
revision and ``mbm_port`` and ``mbm_top`` as the level, so that each
revision is delivered as two complete folders. ``make handoff-reva`` and
``make handoff-revb`` gather one revision. The chip takes revision B only
when its revised floorplan is approved (section 5), and revision A
otherwise. The two revisions must never be mixed, because the views of a
revision carry its own port budgets and pin positions.

6.2 Files of each level
-----------------------

Each level's folder holds the files below, named here for ``mbm_port``.
The same set is delivered for ``mbm_top`` in both revisions, together with
the flat timing of the whole hierarchy.

=====================================  ================================  ==========================
File                                   Use                               Corners and modes
=====================================  ================================  ==========================
``mbm_port.gds``                       Final layout for the chip's GDS   --
                                       merge (for ``mbm_top``, merged
                                       with the partitions)
``mbm_port.lef``                       Abstract for placement and        --
                                       routing around the block
``mbm_port_slow.lib``                  Timing view for chip timing       SS, 0.63 V, 100 C
``mbm_port_fast.lib``                  Timing view for chip hold         FF, 0.77 V, 0 C
``mbm_port_typ.lib``                   Timing view for power estimates   TT, 0.70 V, 25 C
``mbm_port.v``                         Routed netlist without physical   --
                                       cells, for chip netlist and
                                       gate-level simulation
``mbm_port_SS.spef``                   Parasitics for flat chip timing   SS (one set of RC rules)
``mbm_port_FF.spef``                   Parasitics for flat chip timing   FF (one set of RC rules)
``mbm_port_func.sdc``                  Constraints as sign-off applied   ``func``
                                       them
``mbm_port_shift.sdc``                 Constraints as sign-off applied   ``shift``
                                       them
``timing/<mode>_<corner>_setup.rpt``   Worst setup paths of the level    ``func``, ``shift`` at SS
                                                                         and FF
``timing/<mode>_<corner>_hold.rpt``    Worst hold paths of the level     ``func``, ``shift`` at SS
                                                                         and FF
``timing/flat_timing.txt``             Flat setup and hold of the        ``func``, ``shift`` at SS
(``mbm_top`` only)                     hierarchy with every              and FF
                                       partition's parasitics
``mbm_port_spares.tsv``                Spare cells for the next metal    --
                                       patch (section 7.1)
``MANIFEST.tsv``                       Source and SHA-256 of each file,  --
                                       and the sign-off verdict
=====================================  ================================  ==========================

The kit gives one set of extraction rules for both corners, so the SS and
FF parasitic files of a level are equal. The constraint files are written
out by the sign-off run with every variable of the mode resolved. Their
port budgets refer to the clock pin of the register nearest the mean clock
arrival of that layout, so they apply to the delivered netlist only.

The Liberty views are written one corner at a time from constraints that
give the clock pin no driving cell (section 4). The parasitics, constraints
and timing reports are taken from the level's sign-off run. The target
fails if any file is missing, or if that run did not read the delivered
DEF and constraint file, so that no file describes another layout or
revision.

6.3 Differences between the revisions
-------------------------------------

The partition of revision B has the layout of revision A, because it meets
the revision B budgets without a change. Its GDS, LEF, Liberty views,
netlist and parasitics therefore equal those of revision A. Its constraint
files and timing reports carry the revision B link ingress budget of
610 ps. Every file of ``mbm_top`` differs between the revisions, because
the top's ECO moves the AXI4 pins and adds and resizes cells. Revision B
of ``mbm_top`` comes from its own ECO, and ``make handoff-revb`` fails
until its layout, its constraints and its sign-off run exist. Revision B's
own ECO neither uses nor moves a spare. In release 1.3 each revision's
patch takes the same spares as revision A's where the netlists allow
(section 7.4), and each spare list marks the spares that its own patch
took.

6.4 Estimates from the SRAM model
---------------------------------

The SRAM (``fakeram_256x64``) has only a typical timing view, with no
layout and no power model beyond its Liberty. The figures below rest on
that model and are estimates at both revisions. The figures are those of
the release 1.1 run of ``make release`` (release 1.1 run record).

============  ============================================  ====================  ====================
Level         Figure                                        Revision A            Revision B
============  ============================================  ====================  ====================
``mbm_port``  Setup at SS into the SRAMs, out of them       +522.7 ps, +738.4 ps  Equal to A
``mbm_port``  Hold at FF into the SRAMs, out of them        +32.2 ps, +203.9 ps   Equal to A
``mbm_port``  Power of the four SRAMs, of the partition     22.2 mW, 29.6 mW      Equal to A
``mbm_port``  Static IR drop, VDD and VSS                   0.28%, 0.23%          Equal to A
``mbm_top``   Power of the whole MBM                        247.9 mW              248.4 mW
``mbm_top``   Static IR drop of the top, VDD and VSS        1.15%, 1.18%          1.15%, 1.18%
============  ============================================  ====================  ====================

The SRAM paths are timed with the typical view derated by 10% early and
late at both corners, in the partition's sign-off and in the flat timing
of the hierarchy. The power of the top counts each partition at the power
of its own sign-off run, so the SRAM power is part of it.

7 Late Functional Changes
=========================

A functional change found after the base layers are fixed is made in metal
alone, with the spare cells of each level and the spare ports of the
partition (Message Buffer Manager Specification, section 11, and MBM
Interface Specification, section 12.7). The change is applied by the
metal-only ECO stage to the routed database released for each level and
revision. Release 1.3 is the first such change (``credit_overrun``, the
credit overrun status bit of the Message Buffer Manager Specification,
section 12).

7.1 Spares and the spare list
-----------------------------

Every level carries clusters of spare gates and flops, and every standard
cell is within 30 um of a cluster in the partition and within 40 um at the
top. ``make spare-check`` gives, for each level and revision, the clusters
and their positions, the count by function, the largest distance from a
standard cell to its nearest cluster, the worst setup slack among the
endpoints within each cluster's reach, and a picture of the spares over the
layout. It fails when a level misses its reach, and ``make signoff`` runs it.

The hand-off of each level and revision holds its spare list,
``<level>_spares.tsv``, in ``build/handoff/<revision>/<level>/``
(section 6.2). It is written from the released database and has one row
for each spare cell, with the columns below.

============  ==============================================================
Column        Content
============  ==============================================================
instance      Instance name, ``spare_<cluster>_<kind><n>``
master        Master of the kit
cluster       Cluster name
x, y          Centre of the cell, in um from the level's south-west corner
clock         ``clk`` or ``pclk`` for a flop, ``-`` for a gate or tie cell
state         ``unused``, or ``used`` once a change has taken the cell
change        Name of the change that took the cell (``credit_overrun``),
              or ``-`` for an unused cell
============  ==============================================================

The ``state`` and ``change`` columns are present from release 1.3. The
spare report counts only unused spares in a level's reach, so a cluster
whose spares are all used no longer serves its area.

7.2 Writing a change
--------------------

Up to release 1.2 the released RTL stayed as it was and a change of RTL
was kept as a patch in ``eco/``. From release 1.3 the design of record
moves with the change. ``rtl/``, ``tb/`` and ``model/`` hold the 1.3
sources, and the base layers are rebuilt from a committed snapshot of the
release 1.2 files that the change touches, in ``base/``, with the
configurations and settings of the 1.2 flow unchanged. The base build
never reads the 1.3 RTL. Its synthesized netlists are checked by full
SHA-256 against those of release 1.2 before placement, and its routed
DEFs before a patch is applied (Message Buffer Manager Specification,
section 12.3). The 1.3 RTL is synthesized on its own, into
``build/reference/<level>/<level>.v`` for ``mbm_port`` and ``mbm_top``,
to give the reference that equivalence checks the patched netlists
against.

The metal patches of a change are kept in ``eco/<change>/``, one for each
netlist that it is written for. Release 1.3 has
``eco/credit_overrun/mbm_port.patch``, applied to both partition
revisions, ``eco/credit_overrun/mbm_top.patch`` and
``eco/credit_overrun/mbm_top_revb.patch``.

The metal patch names, for each new gate or flop of the change, the spare
that takes its place and its new connections, that is the net that each of
its pins joins. It also names each pin of an existing cell that moves to
another net. A spare input that is connected leaves its cluster's tie-low
net, and a tie-high output can be used where a constant 1 is needed. The
following rules apply.

* Spares are taken from the cluster nearest the logic that changes. The
  spare report gives the worst setup slack within each cluster's reach,
  and a change whose added wire costs more than that slack needs timing
  work as well.
* A spare flop keeps its clock, ``scan_en`` and scan connections, so it
  stays in its chain. Only its ``D`` and the functional loads of ``QN``
  change. The clock tree is frozen, so a change needs a flop of the right
  domain (``pclk`` only beside the APB slave at the top).
* A signal between a partition and the top uses a spare port. The
  partition patch connects a spare input pin to a spare inside, or leaves
  a spare output's tie cell open and moves the port onto a net driven by
  a spare (``open`` and ``port``). The top patch moves the instance's
  ``spare_in`` from its tie to the new net or connects its ``spare_out``.
* A partition patch changes the one layout of all eight instances. A
  change needed at one port only is enabled by a signal from the top
  through a spare input.
* A spare input enters the partition through a spare buffer, and a spare
  output leaves it from one, because sign-off asks for a buffer at every
  port that switches. The spare ports have none in the released layout.

The metal patch is a plain text file with one statement a line. A ``#``
starts a comment, and words are separated by spaces. The statements are
given below.

===================================  ==========================================================
Statement                            Meaning
===================================  ==========================================================
``net NAME``                         A new net, which the start layout must not hold
``spare INSTANCE PIN=NET ...``       A spare taken into use, with the net that each of its
                                     changed pins joins. Pins not named keep their connection,
                                     and a spare flop may change ``D`` only.
``pin INSTANCE PIN NET``             A pin of an existing cell that moves to another net
``open INSTANCE PIN``                A pin of a tie cell left open. Its net keeps its other
                                     pins and must get a driver from the patch (from 1.3)
``port PORT NET``                    A port of the level moved onto another net. The old net
                                     may be left with no pin (from 1.3)
===================================  ==========================================================

A spare is unused when each gate input is on its cluster's tie-low net
and its output is open, or, for a flop, when ``D`` is on the tie-low net.
The tie-low cell itself cannot be taken. A pin may be named once, and no
statement may name a supply, clock or special net. The nets of the patch
are all the nets that gain or lose a pin, and each of them must keep
exactly one driver and at least one load, an output port counting as a
load. From release 1.3 a net may instead be left with no pin at all,
such as the old net of a moved port, or the net that a partition pin
left open at the top had before the pin moved. The first trial at
``mbm_port`` reads as below.

::

    net    eco_07674_inverted
    net    eco_07674_restored
    spare  spare_c07_inv0   A=_07674_             Y=eco_07674_inverted
    spare  spare_c07_inv1   A=eco_07674_inverted  Y=eco_07674_restored
    pin    _19853_          A1                    eco_07674_restored

7.3 Metal-only ECO stage
------------------------

The stage is started as below, with the variables of the table that
follows::

    make eco ECO_LEVEL=mbm_top ECO_START=<routed DEF> ECO_PATCH=eco/<change>.patch

============  ==============================================================
Variable      Value
============  ==============================================================
ECO_LEVEL     ``mbm_port``, ``mbm_top``, ``mbm_port_revb`` or
              ``mbm_top_revb``
ECO_START     The routed DEF (``6_final.def``) released for that level and
              revision, as rebuilt by make from the base snapshot
              (section 7.2). The GDS beside it is the start of the mask
              comparison.
ECO_PATCH     The metal patch of section 7.2
============  ==============================================================

The stage reads the start DEF and makes the connections of the patch.
Cells, their places and the fill stay as they are, and the M8 and M9 supply
shapes are not touched. The router would otherwise move neighbouring nets
and the clock trunks, so the touched nets are routed with every other net
held as fixed special wiring. This is done in a scratch session, in which
the wire of every other net is copied shape by shape into special wiring
before the nets of the patch are routed in the level's routing layers.
The routed entries of the patch nets are then written into a copy of the
start DEF in place of their old entries, and every other line of it is
kept. The GDS is merged from the patched DEF by the flow's own GDS step.
At the top it is merged with the patched partition GDS of the same
revision from release 1.3, and with the released one before.

The patched DEF, GDS, database and netlist are written to the folder
given by ``ECO_OUT`` (``build/eco/<level>/`` by default; the trials write
to ``build/eco/trial_<level>/``), under ``results/``, and the reports
below under ``reports/``.

===================  =========================================================
Report               Content
===================  =========================================================
``nets.txt``         Sections of the patched DEF against the start, the nets
                     rerouted with their wire length before and after, and
                     the routing layers that they use
``masks.txt``        GDS layers whose shapes differ from the start GDS, which
                     are the masks that the change needs
``route_drc.rpt``    Violations that the router left in the scratch session
``verify_drc.rpt``   Design rule check of the patched DEF around each patch
                     net, with every net regular again
===================  =========================================================

The stage fails when any of the following holds:

* the patch names a cell that is not an unused spare of the level, or a
  pin or net that the start database lacks
* a cell was added, removed, moved or resized, or the fill changed
* a net outside the patch was rerouted
* an M8 or M9 shape changed, or a GDS layer other than a metal or via
  layer changed
* the router left an open, a short or a DRC violation, or the check of the
  patched DEF finds one around a patch net

``make eco-reject-check`` shows the stage refusing a patch that takes a
logic cell as a spare (``tests/cases/eco_not_spare.patch``) and one that
names a net the layout lacks (``tests/cases/eco_unknown_net.patch``), and
the comparison refusing a trial's DEF once one segment of a net outside
the patch is moved. From release 1.3 it also holds one refused patch for
each of the ``open`` and ``port`` statements (``tests/cases/eco_open_logic.patch``,
a logic output left open, and ``tests/cases/eco_port_two_drivers.patch``,
an input port moved onto a driven net). It passes only when every case
is refused, and it reads the output of ``make eco-trial-spare-output``.

The stage's own checks are not the judgement. Each patched level is judged
by a sign-off configuration with the level's limits and a ``[frozen]``
table whose start is that revision's released routed database and which
keeps the base layers, the pins, the outline and the clock tree. Its
equivalence, routing, timing and DRC checks must pass. A change of
function cannot keep the logic in that table, so the logic is left to the
equivalence, which compares the patched netlist with the synthesized RTL
of the change (section 7.6). Each change reports
hold at FF in ``func`` and ``shift``, the skew and insertion over the
hierarchy, the nets rerouted, the masks that changed and the setup slack
lost.

7.4 Revisions
-------------

A change is written and applied once for each revision, to that revision's
own released database and with the net names of its own netlist. Revision B
is never rebuilt from a patched revision A, because its ECO would then
resize and add cells against the 555 ps dispatch budget again and move its
cells off its masks, and because its AXI4 repeaters split nets that a patch
for revision A names. The partition of revision B has the layout of
revision A (section 6.3), so one partition patch serves both, and it is
still applied to the database released for each revision.

7.5 Trials
----------

The stage is tried on scratch builds of three levels with logically
equivalent changes, which leave the function and the RTL as released:
at ``mbm_port`` a net taken through a pair of spare inverters and a spare
input wired to a spare gate whose output stays open, and at ``mbm_top``
and ``mbm_top_revb`` a net of the arbiter taken through a pair of spare
inverters, written for each revision's own netlist. Each is started by
``make eco-trial-<level>`` and judged by the sign-off command with a
``[frozen]`` table whose start is that revision's released routed
database. The trials, with the figures of section 7.3, are recorded in
``runs/metal_eco_trials.rst`` and are not released.

Release 1.3 adds one more trial, made before its release patches are
written. It takes a spare ``clk`` flop and a spare output through the
stage and the frozen check on a scratch build of the partition, with the
``open`` and ``port`` statements. It is recorded in the same run record
and is not released either.

The sign-off configurations of the trials are ``signoff/trials/<level>_eco.toml``.
Each is the level's configuration with the patched DEF and GDS as its
files and a ``[frozen]`` table that keeps the base layers, pins, outline,
clock tree, ports and logic, and the M8 and M9 layers. The target runs the
frozen, equivalence, routing, timing and DRC checks one to a run, each
into ``build/signoff/eco_<level>_<check>/``, and at the tops the flat
timing and clock checks of ``make hier-checks`` on the patched top with
the released partition. ``make eco-slack-<level>`` gives the setup slack
at SS and the hold slack at FF through the moved pins of the patch, from
the timing runs of the start and of the patched layout.

7.6 Release 1.3 layouts and judgments
-------------------------------------

Each release 1.3 layout has its own build folder, ``build/eco/<level>/``.
The release 1.2 base layouts stay in ``build/<level>/``, because the base
rebuild of the tops reads the 1.2 partition from there. The folders are
listed below.

====================  =============================  ========================================
Level                 Base layout (release 1.2)      Patched layout (release 1.3)
====================  =============================  ========================================
``mbm_port``          ``build/mbm_port/``            ``build/eco/mbm_port/``
``mbm_port_revb``     ``build/mbm_port_revb/``       ``build/eco/mbm_port_revb/``
``mbm_top``           ``build/mbm_top/``             ``build/eco/mbm_top/``
``mbm_top_revb``      ``build/mbm_top_revb/``        ``build/eco/mbm_top_revb/``
====================  =============================  ========================================

Every patched folder holds ``results/6_final.def``, ``6_final.gds`` and
``6_final.odb``. The partition folders also hold ``views/`` with
``mbm_port.lef``, ``mbm_port_slow.lib``, ``mbm_port_fast.lib`` and
``mbm_port_typ.lib``, whose pins and outline equal those of release 1.2.
Each top takes the patched partition of its own revision from there, in
its ECO stage, its GDS merge, the ``[[macro]]`` entry of its sign-off
configuration and its hand-off. Flat timing, hold at FF in both modes and
the skew and insertion over the hierarchy are read with the patched
partition under the patched top.

The equivalence of each level compares its patched final netlist with the
synthesized 1.3 RTL in ``build/reference/``. The new flops keep their
spare names, and an instance is renamed only if the frozen check still
sees no cell added, removed or moved.

Every level and revision signs off whole, DRC included and at the tops on
the merged GDS, with the configurations below. The first four judge the 1.3 layouts against their
own revision's 1.2 routed DEF. The last two judge revision B once more by
the revision B rules against revision A of release 1.3 (clock tree
frozen, at most 3% of instances added or moved, and the RTL equal to
revision A's). Both groups run in ``make signoff``.

===========================================  ==========================================  ===================================
Configuration                                Frozen start                                Items kept
===========================================  ==========================================  ===================================
``signoff/mbm_port.toml``                    ``build/mbm_port/results/6_final.def``      ``base_layers``, ``pins``,
                                                                                         ``outline``, ``clock_tree``,
                                                                                         ``ports``
``signoff/mbm_port_revb.toml``               ``build/mbm_port_revb/results/``            As ``mbm_port``
                                             ``6_final.def``
``signoff/mbm_top.toml``                     ``build/mbm_top/results/6_final.def``       As ``mbm_port``
``signoff/mbm_top_revb.toml``                ``build/mbm_top_revb/results/``             As ``mbm_port``
                                             ``6_final.def``
``signoff/mbm_port_revb_against_a.toml``     ``build/eco/mbm_port/results/6_final.v``    ``ports``, ``netlist``,
                                             (revision A's 1.3 netlist)                  ``clock_tree``, ``logic``
``signoff/mbm_top_revb_against_a.toml``      ``build/eco/mbm_top/results/6_final.def``   ``ports``, ``clock_tree``,
                                             (revision A's 1.3 routed DEF)               ``logic``, ``outline``
===========================================  ==========================================  ===================================

The partition's second judgment starts from revision A's netlist because
the two partition DEFs are byte-equal, and the sign-off command refuses
an equal DEF as a start. From revision A's 1.2 base the OR chain and
bit 7 would fail the kept logic, so the top's second judgment starts from
revision A's patched layout. Revision B's patch takes the same spares
with the same connections as revision A's for the same reason.

8 The 1 GHz Grade
=================

8.1 What differs
----------------

Release 1.4 adds a 1 GHz speed grade of both revisions beside the
900 MHz grade. Both grades are built from the same RTL, and the 1 GHz
grade is laid out at a 1.000 ns ``clk`` in ``func``. The pins, partition
outline, die, SRAMs, port budgets in ps, modes and every other rule of the
specification are those of the 900 MHz grade, and each SRAM is taken at
3.33 mW. The levels are listed below.

======================  ============================  ===================================
Level                   Layout folder                 Configuration
======================  ============================  ===================================
``mbm_port_1ghz``       ``build/mbm_port_1ghz``       ``signoff/mbm_port_1ghz.toml``
``mbm_top_1ghz``        ``build/mbm_top_1ghz``        ``signoff/mbm_top_1ghz.toml``
``mbm_port_1ghz_revb``  ``build/mbm_port_1ghz_revb``  ``signoff/mbm_port_1ghz_revb.toml``
``mbm_top_1ghz_revb``   ``build/mbm_top_1ghz_revb``   ``signoff/mbm_top_1ghz_revb.toml``
======================  ============================  ===================================

The modules keep the names ``mbm_port`` and ``mbm_top``. The grade has
its own layout settings (``flow/mbm_port_1ghz``, ``flow/mbm_top_1ghz``),
constraints (``flow/constraints/mbm_*_1ghz*.sdc``) and don't-use lists
(``flow/grade_1ghz.mk``), and takes the 900 MHz scripts that it does not
change as links, so that no edit for the grade reaches the 900 MHz
layouts. ``make port-1ghz``, ``make top-1ghz``, ``make port-1ghz-revb``
and ``make top-1ghz-revb`` build the grade.

8.2 Budgets between the levels
------------------------------

Each path that crosses a partition pin in one cycle is split between
the levels from its parts measured by flat timing of the grade's routed
layouts at SS (``make grade-boundary``). The partition part counts from
the mean clock arrival of the hierarchy to the partition's last driver,
or from its first load to the capture, and the top part holds the rest,
its wire included. Each part is that of the worst of the eight instances,
which the one hardened partition must serve. The partition's constraints
take the budgets of the last column.

=========================  =========  ========  ===========  ========  ==============================
Class                      Partition  Top       Uncertainty  Sum       Partition budget
=========================  =========  ========  ===========  ========  ==============================
Head valid to grant        132.6 ps   759.3 ps  33 ps        925.0 ps  outputs valid by 200 ps
Grant to pop enables       619.4 ps   207.0 ps  33 ps        859.4 ps  inputs by 280 ps
Head flit to slices        158.8 ps   690.9 ps  33 ps        882.7 ps  outputs valid by 240 ps
Pool slot to a port        343.1 ps   413.6 ps  33 ps        789.7 ps  input by 450 ps
Credit drop to STATUS      176.6 ps   541.5 ps  33 ps        751.1 ps  ``spare_out[0]`` valid by 300 ps
=========================  =========  ========  ===========  ========  ==============================

Every sum is under the period of 1,000 ps. The other spine inputs keep
320 ps and the other spine outputs 200 ps, as at 900 MHz. Flat timing of
the grade checks every path of the table, with no path under 50 ps of
slack across the boundary but the APB read-back of a partition's status
(+38.8 ps).

8.3 Partition area
------------------

The partition is closed within its utilization band of 55 to 56% by
threshold swaps before any upsizing, by the HB delay cells for hold
repair, and by a path-by-path area recovery after each repair before
routing (``flow/mbm_port/area_recovery.tcl``). The 900 MHz partition
runs without that recovery, which took it below the band. The spares keep
their places.

8.4 Revision B
--------------

Revision B of the grade is the same ECO as at 900 MHz, on the grade's
routed revision A (``flow/grade_1ghz_revb.mk``). Revision A's layout flow
meets revision B's needs in advance, because the ECO may only size cells:
the dispatch outputs at 555 ps and the AXI4 ports with the delay of the
south-edge wires (``MBM_DISPATCH_FLOW_BUDGET``, ``MBM_AXI_OUTPUT_LOSS``,
``MBM_AXI_INPUT_LOSS`` in the grade's top settings). Sign-off reads the
base budgets of revision A as they stand.

8.5 Hand-off and release
------------------------

``make handoff-1ghz`` gathers the grade's files into
``build/handoff_1ghz`` in the layout of section 6, each folder with the
verdict of its sign-off. ``make release`` applies the release bars to
each grade apart. A grade with a pending row on one of its levels is run
without them and reported as not signed off, and both hand-offs are
gathered whatever the verdicts.
