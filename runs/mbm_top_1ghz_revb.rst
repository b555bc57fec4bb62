Revision B of the 1 GHz grade, trial
====================================

1. Run
------

Revision B of the 1 GHz grade was built as an ECO on the routed trial of
the grade's revision A, with the AXI4 pins moved to the eastern third of
the south edge, the dispatch outputs at 555 ps and the link ingress
inputs at 610 ps. The layouts of revision A were held as they stood
(their DEFs hash to ``d98c444e`` at the top and ``117b2321`` in the
partition), because the settings of revision A were still moving. The
commands are listed below.

=========================================================  ==========================================
Command                                                    Result
=========================================================  ==========================================
``make port-1ghz-revb-gds port-1ghz-revb-views``           partition ECO, views of revision B
``make GRADE_REVB_HOLD_A=1 top-1ghz-revb-final``           pins, repeaters, sizing, route, GDS, ports
``make flat-1ghz-revb``                                    flat timing and clock, flat port slack
``make port-1ghz-revb-compare``                            PASS, DEFs of both revisions equal
``signoff run ... --only lock,frozen``, both levels        PASS at both levels
``signoff run ... --only slack``, both levels              partition PASS, top FAIL (section 4)
=========================================================  ==========================================

2. Partition
------------

With the link inputs at 650 ps the partition still meets every path, so
the ECO wrote the layout unchanged and the DEF of revision B equals that
of revision A byte for byte. The ECO report reads::

    before   slow   setup_wns_ps                0.9
    before   slow   link_input_setup_ps       102.8
    before   fast   hold_wns_ps                16.6

    Nothing misses at either corner, so the layout is written unchanged.

Sign-off's slack group passed with +23.7 ps of setup at SS and +15.6 ps of
hold at FF. The frozen check starts from revision A's routed netlist and
found no change in ports, netlist, clock tree or logic.

3. Top level
------------

The ECO placed 458 repeaters on the AXI4 nets and sized the dispatch
output paths. The interface slack of each stage is given below in ps,
setup at SS and count of missed endpoints, from the flow's port report
(``build/mbm_top_1ghz_revb/reports/ports.rpt``).

==================  ============  ============  ============
Group               A, budget A   A, budget B   B, routed
==================  ============  ============  ============
Link ingress        +157.1        +47.1         +46.8
Dispatch outputs    +110.4        +0.4          +50.3
AXI4 inputs         +3.5          +3.5          -10.6 (9)
AXI4 outputs        +224.3        +224.3        +136.6
==================  ============  ============  ============

The sizing margin of the dispatch outputs was first 110 ps, as at
900 MHz, and then 40 ps, because flat timing of this grade reads those
outputs only 14 ps below the flow's reading. The two runs are compared
below. The smaller step also left the AXI4 input paths less disturbed.

================================  ==============  ==============
Figure                            Margin 110 ps   Margin 40 ps
================================  ==============  ==============
Dispatch outputs, flow            +82.0 ps        +50.3 ps
Dispatch outputs, flat            +68.1 ps        +36.1 ps
AXI4 inputs, flow                 -22.7 ps (25)   -10.6 ps (9)
AXI4 inputs, flat                 -8.0 ps (4)     +4.2 ps
Cells resized, moved              635, 109        138, 17
Added or moved, of 42,718         1.33%           1.11%
================================  ==============  ==============

A third run also sized and unbuffered the AXI4 input paths against a
budget 20 ps tighter. It moved the inputs from -21.3 to -8.6 ps on the
global route, but resized 2,425 cells, raised the disturbance to 2.40%
and took 52.8 ps from the dispatch outputs, so it was dropped.

4. Flat timing and sign-off timing
----------------------------------

Flat timing over the hierarchy (``build/mbm_top_1ghz_revb/checks``)
passed in both modes and corners::

    Mode   Corner  Setup WNS   Setup TNS  Ends  Hold WNS  Hold TNS  Ends
    func   SS            4.2         0.0     0      26.7       0.0     0
    func   FF          194.6         0.0     0       6.2       0.0     0

The flat slack of each group at SS is compared below with the flow's
reading and with the top sign-off's. Flat timing counts the budgets from
351.8 ps, the mean clock arrival over all registers, and the top from its
own registers, whose mean is 367.6 ps.

==================  ============  ============  ============
Group               Flow          Flat          Sign-off
==================  ============  ============  ============
Link ingress        +46.8         +63.8         passed
Dispatch outputs    +50.3         +36.1         +87.1
AXI4 inputs         -10.6 (9)     +4.2          -13.1 (11)
AXI4 outputs        +136.6        +97.0         above +87.1
==================  ============  ============  ============

The top sign-off's slack group failed on the AXI4 inputs alone::

    FAIL  slack        41 of 42 items passed, 258 s
            fail setup/func/SS: -0.013129 ns (at least 0), axi_rvalid to u_spill.u_read_data_gate.u_icg/ENA; 11 of 14953 endpoints miss, by 0.06207 ns in all

In the flow's routed report the worst data input (``axi_rdata[44]`` into
``u_spill.read_hold_data[44]``) runs from the pin through a repeater, the
port buffer and five hold cells of revision A, about 240 ps in all, and
its register is clocked 50 ps ahead of the reference register. The same
inputs keep about 70 ps of hold slack at FF in revision B. Hold at FF is
+6.0 ps over the whole top.

5. What revision A must carry
-----------------------------

Sizing is the only lever left to the ECO, so revision A's flow must meet
the figures below. Each loss is revision A's slack at its own budgets
less that of revision B, and each flat offset is the difference of the
flow's reading and the flat one.

==================  ============  ============  ==============================
Group               Wire loss     Flat offset   Revision A's flow must meet
==================  ============  ============  ==============================
Dispatch outputs    none          14 ps         555 + 14 = 569 ps
AXI4 inputs         14 to 26 ps   none          500 + 30 = 530 ps
AXI4 outputs        88 ps         39 ps         500 + 88 + 39 = 627 ps
==================  ============  ============  ==============================

The trial already carries the outputs. The AXI4 inputs, at +3.5 ps in
revision A, are the one need that is not met.

6. Disturbance and clock tree
-----------------------------

The frozen check of ``signoff/mbm_top_1ghz_revb.toml`` compares the
layout with revision A's DEF and keeps ports, clock tree, logic and
outline::

    PASS  frozen       4 of 4 items passed, 107 s

The figures are given below. The 458 added and 17 moved cells are 1.11%
of revision A's 42,718 cells without fillers, against the limit of 3%.

=================  ======
Figure             Value
=================  ======
Cells added        458
Cells removed      0
Cells resized      138
Cells moved        17
Nets rerouted      1,045
=================  ======

Over the hierarchy the skew is 95.3 ps and the insertion 446.9 ps at SS,
against 96.3 ps and 446.6 ps for revision A read with the same
constraints.

7. Not run
----------

The whole sign-offs of both levels were not run, so the bench, the
equivalence, the IR drop, DRC and LVS of revision B are unchecked. The
project's scan, reset and replay checks and the target checks, which read
the sign-off reports, were not run. The revision A trial is not the
layout that the grade will release, so every figure here will move with
it. The AXI4 input miss stays open until revision A carries the loss.
