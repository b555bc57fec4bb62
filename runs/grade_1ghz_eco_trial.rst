Metal-only ECO Trial on the 1 GHz Top
=====================================

1. Trial
--------

The metal-only ECO stage (MBM Integration Notes, section 7.3) was tried on
the first routed trial of the 1 GHz top, ``mbm_top_1ghz``, with a
logically equivalent patch written for that layout's own netlist. The
1.2 arbiter trial names nets and cells of another synthesis, so the net
was found again through the age matrix register
``u_arbiter.main_older[44]``. The trial was started by ``make
eco-trial-mbm_top_1ghz`` and judged by the sign-off command with
``signoff/trials/mbm_top_1ghz_eco.toml``, which includes the grade's top
limits and holds a ``[frozen]`` table whose start is the grade's routed
DEF. The stage read the grade's routing layers and GDS settings from
``flow/mbm_top_1ghz/`` and merged the grade's partition GDS. The trial is
not released.

The start layout and the partition it was built with are given below by
the first digits of their SHA-256. Both were rebuilt by the grade's
second run while this record was written, so the trial describes the
first routed layouts of the grade.

==============================================  ==============
File                                            SHA-256
==============================================  ==============
``build/mbm_top_1ghz/results/6_final.def``      ``d98c444e6971``
``build/mbm_top_1ghz/results/6_final.gds``      ``f5c174e53c05``
``build/mbm_port_1ghz/results/6_final.def``     ``117b23213b1b``
``build/mbm_port_1ghz/views/mbm_port.lef``      ``fe11e9240980``
Patched ``6_final.def``                         ``fe72752e9a1e``
==============================================  ==============

2. Patch
--------

In the 1 GHz netlist the register's ``QN`` drives net ``_05271_``, with
four functional loads (``_22272_`` pins A2 and A3, ``_22765_`` B2 and
``_29378_`` B3) and the scan input of ``u_arbiter.main_older[32]``. The
loads stand 4 to 7 um from the small arbiter cluster ``a1``. The patch
``eco/trials/mbm_top_1ghz.patch`` takes the four loads through
``spare_a1_inv0`` and ``spare_a1_inv1`` and leaves the scan input on the
register's net. The stage ran in 3.5 minutes::

    eco: 8 connections, 0 pins left open, 0 ports moved, 4 nets of the patch, 0 left without pins
    eco: 42028 nets held as special wiring, 1044306 shapes
    eco: no violation around 4 routed patch nets
    PASS DEF against the start: 4 nets rerouted, 0 outside the patch
    masks changed                M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6

3. Results
----------

Each check ran alone into ``build/signoff/eco_checks_1ghz_top_<check>/``.
The sign-off lines were these::

    PASS  frozen       8 of 8 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 31 s
    PASS  routing      6 of 6 items passed, 437 s
    PASS  drc          3 of 3 items passed, 3849 s
            note: the deck ran on 295 of the die's 1474 windows; --seed draws others
    FAIL  slack        41 of 42 items passed, 205 s
            fail setup/func/SS: -0.010908 ns (at least 0), axi_rvalid to u_spill.u_read_data_gate.u_icg/ENA; 2 of 14953 endpoints miss, by 0.01292 ns in all

The timing failure is that of the start layout, which a run of the same
groups on the routed top read identically (``--only
parasitics,slack,placement,power,ir``). It lies on the AXI4 read-valid
input into the clock gate of the spill engine's read buffer, far from the
arbiter, and is for the grade's closure to answer. The other seven timing
checks passed, the port skew items among them.

The table compares the start with the patched layout. Flat figures come
from the hierarchy checks on the partition's sign-off run under each top,
and skew and insertion are those of ``clk`` over all 47,446 registers and
SRAMs at SS in ``func``.

========================================  ====================  ====================
Item                                      Start                 Patched
========================================  ====================  ====================
Spares used                               --                    ``spare_a1_inv0``,
                                                                ``spare_a1_inv1``
Frozen (base layers, pins, outline,       --                    PASS, 0 cells added,
clock tree, ports, logic, M8, M9)                               removed, resized or
                                                                moved
Equivalence                               --                    PASS, 1,596 outputs and
                                                                6,272 registers
Routing                                   --                    PASS, 0 router
                                                                violations
DRC                                       --                    PASS, 0 violations in
                                                                295 of 1,474 windows
Timing                                    FAIL, -10.9 ps        FAIL, -10.9 ps, the
                                                                same 2 endpoints
Nets rerouted                             --                    4 (2 new)
Masks changed                             --                    M1 to M6, V1 to V5
Top-level setup WNS, ``func`` SS          -10.91 ps             -10.91 ps
Top-level hold WNS, ``func`` FF           +6.51 ps              +6.51 ps
Port skew, ``clk``, SS and FF             --                    20.1 ps, 13.1 ps
Flat setup WNS, ``func`` SS               +7.2 ps               +7.2 ps
Flat hold WNS, ``func`` and ``shift`` FF  +6.5 ps               +6.5 ps
Skew over the hierarchy                   100.0 ps              100.0 ps
Insertion over the hierarchy              458.0 ps              458.0 ps
========================================  ====================  ====================

No worst figure of the level or of the hierarchy moved. The skew over
the hierarchy reads 100.03 ps on both layouts, above its limit of
100 ps, so the hierarchy clock check failed on the start as on the
patched top. That miss comes from the partitions' trees and the top's
leaves of the trial, not from the patch.

4. Slack Through the Moved Pins
-------------------------------

``make eco-slack-mbm_top_1ghz`` read the slack at every pin of the patch
on the sign-off runs of the start and of the patched layout. Setup is at
SS and hold at FF, in ``func``. The ``shift`` mode gave the same hold
figures.

=====================  ==============  ==============  =============  =============
Pin                    Setup, start    Setup, patched  Hold, start    Hold, patched
=====================  ==============  ==============  =============  =============
``_22272_/A2``         +497.8 ps       +470.0 ps       +89.4 ps       +100.5 ps
``_22272_/A3``         +495.4 ps       +467.8 ps       +90.4 ps       +101.4 ps
``_22765_/B2``         +446.9 ps       +421.2 ps       +94.6 ps       +105.2 ps
``_29378_/B3``         +728.4 ps       +702.3 ps       +62.5 ps       +72.7 ps
=====================  ==============  ==============  =============  =============

The inverter pair and its 11.6 um of new wire cost 26 to 28 ps of setup
on the four paths and add 10 to 11 ps of hold margin, against the 10 to
17 ps that the pair cost at 900 MHz. The paths keep more than 420 ps.

5. Not Run or Failed
--------------------

* DRC covered 295 of the top's 1,474 windows of 10 um, drawn by the
  sign-off command, in 64 minutes. The other windows were not checked,
  and whether a drawn window covers the patch was not read.
  The stage's own check found no violation around the patch nets, and
  the router left none.
* Antenna, LVS, power, IR drop, the benches and the scan and reset
  simulations were not run on the trial.
* The trial was made on the grade's first routed layouts. The grade's
  later runs renumber the netlist, so the patch must be written again
  for the released layout before it is tried there.

6. Trial on the Rebuilt Layout
------------------------------

The patch was written again for the rebuilt 1 GHz top, the layout that
release 1.4 builds (``runs/grade_1ghz_spares_clock.rst``), and the
trial ran again with ``make eco-trial-mbm_top_1ghz
ECO_TRIAL_CHECKS="frozen equiv routing timing"`` in the development
checkout (commit b8037a6). DRC was left out for lack of time beside the
release run; it was not run on this layout. The hierarchy checks were
started by hand on the partition's sign-off parasitics of the release
run, since the development checkout's partition run had been replaced
by a run of the power check alone.

==============================================  ==============
File                                            SHA-256
==============================================  ==============
``build/mbm_top_1ghz/results/6_final.def``      ``79e2ddb2b4e5``
``build/mbm_top_1ghz/results/6_final.gds``      ``5b78945f4120``
``build/mbm_port_1ghz/results/6_final.def``     ``391e38279858``
Patched ``6_final.def``                         ``4e78ae5e13e6``
==============================================  ==============

In this netlist ``_05271_``, the ``QN`` of ``u_arbiter.main_older[44]``,
has three functional loads (``_22709_`` pins A2 and A3, ``_23209_`` pin
A), 21 to 23 um from cluster ``a1``, and the scan input of
``u_arbiter.main_older[35]``, which stays on the register's net::

    eco: 7 connections, 0 pins left open, 0 ports moved, 4 nets of the patch, 0 left without pins
    PASS DEF against the start: 4 nets rerouted, 0 outside the patch
    masks changed                M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    PASS GDS against the start: 13 layers changed

    PASS  frozen       8 of 8 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 27 s
    PASS  routing      6 of 6 items passed, 304 s
    SIGNOFF PARTIAL mbm_top_1ghz_eco (not signed off): 8 passed   (timing groups)

Top-level setup at SS and hold at FF read +30.4 ps and +8.4 ps, those of
the start layout; flat they read +30.4 ps and +8.4 ps, and the skew and
insertion over the hierarchy 78.9 ps and 471.8 ps, also unchanged. At
the moved pins (``make eco-slack-mbm_top_1ghz``, ``func``):

=====================  ==============  ==============  =============  =============
Pin                    Setup, start    Setup, patched  Hold, start    Hold, patched
=====================  ==============  ==============  =============  =============
``_22709_/A2``         +476.8 ps       +393.8 ps       +107.0 ps      +142.8 ps
``_22709_/A3``         +473.8 ps       +392.5 ps       +108.0 ps      +143.8 ps
``_23209_/A``          +372.9 ps       +285.4 ps       +66.2 ps       +101.1 ps
=====================  ==============  ==============  =============  =============

The pair lies 21 to 23 um from the loads here, against 4 to 7 um on the
first layout, and costs 81 to 88 ps of setup; the paths keep 285 ps and
more. Antenna, LVS, power, IR drop, DRC and the simulations were not run
on this trial, which is not released.
