Metal-only ECO Trials
=====================

1. Trials
---------

The metal-only ECO stage (``make eco``, MBM Integration Notes, section
7.3) was tried on the release 1.2 layouts of ``mbm_port``, ``mbm_top`` and
``mbm_top_revb``, built in the development checkout from the release
commit's flow, with logically equivalent patches in
``eco/trials/``. Each trial was started by ``make eco-trial-<level>``
and judged by the sign-off command with ``signoff/trials/<level>_eco.toml``,
one check to a run, with a ``[frozen]`` table whose start is the
released routed DEF of that revision. The starts are given below. They
equal the layouts that the release run built again from a clean checkout
(``runs/release_1_2.rst``). The trials are not released.

============  ==================================================  ==================
Level         Start                                               DEF SHA-256
============  ==================================================  ==================
mbm_port      ``build/mbm_port/results/6_final.def``              ``0f68cf9fd6ea``
mbm_top       ``build/mbm_top/results/6_final.def``               ``06be9fe36f62``
mbm_top_revb  ``build/mbm_top_revb/results/6_final.def``          ``30ec39bf184e``
============  ==================================================  ==================

The slack lost is read against sign-off timing runs (``--only timing``)
of the same start layouts with the level's own configuration, and at the
tops against the flat timing and clock checks of ``make hier-checks`` on
those runs. Slack through the moved pins comes from ``make
eco-slack-<level>``.

2. Partition
------------

The patch takes net ``_07674_``, a NOR2 output with three loads 6.5 um
from cluster ``c07``, through ``spare_c07_inv0`` and ``spare_c07_inv1``,
and wires ``spare_in[2]`` to ``spare_c07_nand0``, whose output stays
open.

The first run wired ``spare_in[2]`` straight to the NAND input. The stage
and the frozen, equivalence, routing and DRC checks passed, and timing
failed on one item::

    FAIL  electrical   18 of 19 items passed, 138 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: spare_in[2]

Sign-off asks for a buffer at every port that switches, and the released
spare inputs drive nothing, so they have none. The patch now takes the
input through ``spare_c07_buf0`` to the NAND, and the second run passed
every check. Section 7.2 of the integration notes now states the rule.

The results of the second run are given in the table below. Slack
figures are sign-off's worst slack of the partition, and the slack
through the moved pins is the worst of the three loads of the net.

========================================  ====================  ====================
Item                                      Start                 Patched
========================================  ====================  ====================
Spares used                               --                    ``spare_c07_inv0``,
                                                                ``spare_c07_inv1``,
                                                                ``spare_c07_buf0``,
                                                                ``spare_c07_nand0``
Frozen (base layers, pins, outline,       --                    PASS, 8 of 8, 0 cells
clock tree, ports, logic, M8, M9)                               added, removed, resized
                                                                or moved
Equivalence                               --                    PASS, 6 of 6
Routing                                   --                    PASS, 6 of 6, 0 router
                                                                violations
DRC                                       --                    PASS, 0 violations
Timing                                    --                    PASS, 8 checks
Nets rerouted                             --                    6 (3 new)
Masks changed                             --                    M1 to M6, V1 to V5
Setup WNS, ``func`` SS                    +12.69 ps             +12.59 ps
Hold WNS, ``func`` FF                     +16.39 ps             +16.39 ps
Hold WNS, ``shift`` FF                    +16.39 ps             +16.39 ps
Clock skew of the partition               20.88 ps              20.88 ps
Clock latency                             161.87 ps             161.88 ps
Setup through the moved pins, SS          +238.5 ps             +193.6 ps
Hold through the moved pins, FF           +84.2 ps              +102.7 ps
========================================  ====================  ====================

The inverter pair and its 7 um of new wire cost 43 to 45 ps of setup on
the three paths and add 18 ps of hold margin. The partition's worst path
does not pass through the patch and read 0.1 ps lower, which was not
traced further. The 11 masks are set by the spare input,
whose 28 um route from the pin on M5 climbs to M6. The inverter pair
alone used M1 to M5. The partition change is judged at the partition
level only, because it changes the partition's own layout, and the top
would need new views of it.

3. Top, Revision A
------------------

The patch takes net ``_05270_``, the output of the age matrix register
``u_arbiter.main_older[44]``, to its three functional loads through
``spare_a1_inv0`` and ``spare_a1_inv1`` of the small arbiter cluster
``a1`` (INVx2). The scan input of the next register stays on the
register's own net. The stage held 43,234 nets (1,060,590 shapes) as
special wiring and routed the four nets of the patch with no violation.

The results are given in the table below. Setup and hold are the flat
figures of the hierarchy with the released partition, and skew and
insertion are those of ``clk`` over all 47,439 registers at SS in
``func``.

========================================  ====================  ====================
Item                                      Start                 Patched
========================================  ====================  ====================
Spares used                               --                    ``spare_a1_inv0``,
                                                                ``spare_a1_inv1``
Frozen (base layers, pins, outline,       --                    PASS, 0 cells added,
clock tree, ports, logic, M8, M9)                               removed, resized or
                                                                moved
Equivalence                               --                    PASS
Routing                                   --                    PASS, 0 router
                                                                violations
DRC                                       --                    not run
Timing                                    PASS (release run)    PASS
Nets rerouted                             --                    4 (2 new)
Masks changed                             --                    M1 to M6, V1 to V5
Flat setup WNS, ``func`` SS               +38.9 ps              +38.9 ps
Flat hold WNS, ``func`` FF                +10.8 ps              +10.8 ps
Flat hold WNS, ``shift`` FF               +10.8 ps              +10.8 ps
Skew over the hierarchy                   73.1 ps               73.1 ps
Insertion over the hierarchy              453.2 ps              453.2 ps
Top-level setup WNS, ``func`` SS          +38.94 ps             +38.94 ps
========================================  ====================  ====================

No worst figure of the hierarchy moved, and the setup slack lost at the
worst path is none. The slack through the three moved pins was not read
on this layout (``make eco-slack-mbm_top`` was not run). On a layout of
an earlier build with the same patch, the pair cost 10 to 17 ps on those
paths, which had about 495 ps in hand.

4. Top, Revision B
------------------

The patch was written for revision B's own netlist and applied to its
own routed layout. Net ``_05270_`` has the same driver and loads there as
in revision A and the cells of the change stand in the same places,
because revision B's ECO moves no spare. Revision B's partition has the
layout of revision A (the same DEF), so the flat timing of both tops
reads revision A's partition sign-off run.

========================================  ====================  ====================
Item                                      Start                 Patched
========================================  ====================  ====================
Spares used                               --                    ``spare_a1_inv0``,
                                                                ``spare_a1_inv1``
Frozen (base layers, pins, outline,       --                    PASS, 0 cells changed
clock tree, ports, logic, M8, M9)
Equivalence                               --                    PASS
Routing                                   --                    PASS, 0 violations
DRC                                       --                    not run
Timing                                    PASS (release run)    PASS
Nets rerouted                             --                    4 (2 new)
Masks changed                             --                    M1 to M6, V1 to V5
Flat setup WNS, ``func`` SS               +48.7 ps              +48.7 ps
Flat hold WNS, ``func`` FF                +10.9 ps              +10.9 ps
Flat hold WNS, ``shift`` FF               +10.9 ps              +10.9 ps
Skew over the hierarchy                   73.2 ps               73.2 ps
Insertion over the hierarchy              453.3 ps              453.3 ps
Top-level setup WNS, ``func`` SS          +45.21 ps             +45.21 ps
========================================  ====================  ====================

As at revision A, no worst figure of the hierarchy moved. The patched
DEF was compared with revision B's own released DEF, so its base layers
are checked against the masks of revision B.

5. Rejected Patches
-------------------

``make eco-reject-check`` was run after the partition trial and passed.
The stage refused both bad patches and the comparison refused a DEF with
one moved segment of a net outside the patch::

    refused tests/cases/eco_not_spare.patch: ECO FAIL tests/cases/eco_not_spare.patch:6: _19844_ is not a spare cell
    refused tests/cases/eco_unknown_net.patch: ECO FAIL tests/cases/eco_unknown_net.patch:5: net eco_07674_inverted is neither in the start layout nor new
    moved one segment of net _00002_
    refused a net rerouted outside the patch: FAIL 1 nets outside the patch rerouted: _00002_
    PASS eco-reject-check

6. Spare Flop and Spare Output (Release 1.3)
--------------------------------------------

Before the release 1.3 patches were written, the stage gained two
statements, ``open`` for a tie output left open and ``port`` for a port
moved to another net (MBM Integration Notes, section 7.2), and a spare
flop and a spare output were taken through it on a scratch build of the
release 1.2 partition (DEF SHA-256 ``0f68cf9fd6ea``) by ``make
eco-trial-spare-output``. The patch ``eco/trials/mbm_port_spare_output.patch``
registers ``spare_in[1]`` in ``spare_c08_flop0`` and drives its ``QN``
through ``spare_c08_buf0`` onto a new net, moves the port ``spare_out[1]``
onto that net and leaves the output of its tie cell ``_29088__6`` open.
The function of the partition changes, so the trial was judged only by the
sign-off's frozen check (``signoff/trials/mbm_port_spare_output_eco.toml``),
which keeps the base layers, pins, outline, ports and clock tree::

    eco: 3 connections, 1 pins left open, 1 ports moved, 5 nets of the patch, 1 left without pins
    eco: 25118 nets held as special wiring, 477664 shapes
    splice: 4 nets replaced and 1 added
    port moved                   spare_out[1] from spare_out[1] to eco_trial_out
    PASS DEF against the start: 5 nets rerouted, 0 outside the patch
    masks changed                M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
    PASS  frozen       7 of 7 items passed, 42 s

The stage took 38 s. The flop stayed on its clock branch and in its scan
chain, and the frozen check read no change in the base layers and the
clock tree. It gives ``cells_removed`` as 1, although the DEF's components
and the GDS's cell placements are unchanged; the tie cell whose output was
left open is no longer connected to any net, and is taken to be the cell
that the figure counts. That was not confirmed from the check's own
report. The netlist written by the stage ties the moved port
by an ``assign`` to its new net. The release patches use ``open`` but not
``port``, because the partition's ``spare_out[0]`` keeps its net and only
changes driver.

``make eco-reject-check`` was run after this trial and refused both new
statements when misused, besides the earlier cases::

    refused tests/cases/eco_open_logic.patch: ECO FAIL tests/cases/eco_open_logic.patch:5: _29039_ is a AND3x1_ASAP7_75t_R, and only the output of a tie cell may be left open
    refused tests/cases/eco_port_two_drivers.patch: ECO FAIL net _16990_ has 2 drivers and 1 loads after the patch
    refused a net rerouted outside the patch: FAIL 1 nets outside the patch rerouted: _00002_
    PASS eco-reject-check

7. What Was Not Run
-------------------

* DRC of the patched tops was not run. One run on a patched top of an
  earlier build covered 72 of 295 windows in 22 minutes, and the full deck
  on both tops did not fit beside the release run. The stage's own checks
  found no violation at either top: the router left none, and the design
  rule check of the patched DEF around each patch net found none. DRC of
  the patched partition passed.
* The partition trial was judged at the partition level only. No top was
  built with the patched partition, so its views, flat timing and skew
  over the hierarchy were not read.
* Antenna, LVS, power, IR drop, the benches and the other sign-off checks
  were not run on any trial, and neither were the scan shift and reset
  simulations.
* In release 1.2 the stage was tried only on patches that add gates.
  Release 1.3 tried a spare flop and a spare output (section 6) and then
  used both in its own patches.
* The slack through the moved pins of the tops was read on layouts of an
  earlier build, not on the release layouts.
