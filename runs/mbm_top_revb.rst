Top level revision B ECO
========================

1. Change
---------

Revision B of ``mbm_top`` is built by ``make top-revb-final`` as an ECO on
the routed revision A (``build/mbm_top/results/6_final.odb``), with the
RTL, the synthesis netlist and the clock tree of revision A. It differs
from revision A in the items below.

==================================  ================  ==============================
Item                                Revision A        Revision B
==================================  ================  ==============================
Link ingress input delay            500 ps            610 ps
Dispatch output delay               445 ps            555 ps
``axi_*`` pins (394)                East edge         South edge, x = 453.7 to
                                                      663.2 um, 0.432 um apart
M7 over ports 6 and 7               Kept free         AXI4 wires
==================================  ================  ==============================

The budgets stand in ``flow/constraints/mbm_top_revb.sdc``, which reads
the base constraints and sets the two changed delays again. The pin plan
is written by ``flow/floorplan/floorplan_revb.py`` from the floorplan of
revision A. It takes the M5 tracks of the reserved eastern third of the
south edge, keeps 1 um from port 7's link pins (558.0 to 595.7 um) and
from the ends of the range, and fills them from the east end at an even
pitch of 9 tracks. The handshake and response pins take the slots
nearest the spill engine, then the addresses, the data, and the fields
that the spill engine holds fixed.

The stages and the databases they save are listed below. The partitions
come from ``REVB_PORT_VIEWS`` and ``REVB_PORT_GDS``, which point at the
revision A partition build.

========================  ==========================================  ====================
Stage                     Work                                        Database
========================  ==========================================  ====================
``pins.tcl``              Fillers removed, M7 keep-out removed, AXI4  ``eco_1_pins.odb``,
                          pins placed, their wires destroyed,         ``eco_2_grt.odb``
                          incremental global route
``repair.tcl``            Repeaters on the AXI4 nets, sizing of the   ``eco_3_repair.odb``
                          dispatch output paths, legalization of
                          new and resized cells with all others
                          locked, incremental global route
``route.tcl``             Detailed route of the changed nets          ``eco_4_route.odb``
Flow stages               Filler cells, final report, GDS merge       ``5_route.odb``,
                          with the partition GDS                      ``6_final.*``
========================  ==========================================  ====================

2. Repeaters on the AXI4 nets
-----------------------------

With the pins moved, every AXI4 net runs from the south edge over port 6
or 7 and along the spine to the spill engine, up to 300 um. Global
routing of the moved nets read, with estimates from the extraction
rules::

    eco_2_grt        axi_inputs               47.3        0       91.3        0
    eco_2_grt        axi_outputs             -79.0       15       47.2        0

The worst outputs were driven by the hold cells that revision A put at
its east pins (``HB1xp67``), with about 1 ns of slew on the long wire. The
router's own repair was tried first on the global routes and was
dropped, because it changed far more than the AXI4 nets. The tries are
given below.

===  =============================================  ==============================================
Try  Repair                                         Outcome
===  =============================================  ==============================================
1    ``repair_design`` and ``repair_timing`` on     16,630 buffers and 12,641 resized cells
     the whole design                               (13,870 nets over partitions sharpened)
2    ``repair_timing`` alone, setup and hold        2,140 buffers added, 504 removed, 4,551
                                                    cells resized
3    ``repair_design`` with every other net held    1,978 cells added, 717 removed, 1,775
     by dont_touch, then ``repair_timing``          resized, 1,008 moved
4    Scripted repeaters, east-edge pin order        645 repeaters, AXI4 outputs -9.0 ps at
                                                    global route
5    Scripted repeaters, pins ordered by depth      648 repeaters, AXI4 outputs +19.8 ps at
                                                    global route
===  =============================================  ==============================================

``repair.tcl`` therefore places repeaters (``BUFx6f``, LVT) on each AXI4
net by rule. One stands in the spine's edge rows above the pin, so the
crossing over the partition is driven by the outside buffer or drives
the pin. A spine leg longer than 200 um gets a second one at its middle,
and an output driven by a hold cell gets one beside that cell. In try 4
the pins kept the order of the east edge, and ``axi_rready`` stood at
the far west end, 300 um from its driver. The pins were then ordered so
that the paths with the deepest logic in the spill engine take the
slots nearest it. Detailed routing ended with no violation and no
antenna fault. The AXI4 wires cross ports 6 and 7 on M7, and M7 carries
79.5 mm of wire in all against 38.4 mm in revision A.

The routed revision B is shown below, with the AXI4 wires over ports 6
and 7 and their pins on the south edge east of port 6's link pins.

.. image:: ../doc/images/mbm_top_revb.png
   :width: 600
   :alt: Routed mbm_top revision B with the AXI4 wires over ports 6 and 7

3. Interface slack
------------------

The table gives the worst setup slack at SS and hold slack at FF of each
group, in ps, from ``flow/mbm_top_revb/report_ports.tcl``
(``build/mbm_top_revb/reports/ports.rpt`` and ``eco_ports.rpt``). The
routed columns use extracted wires, and the global route columns use
estimates from the extraction rules. Endpoints miss only where marked.

====================  ==============  ==============  ==============  ==============  ==============
Group                 A, budget A     A, budget B     B, pins         B, repeaters    B, routed
                      routed          routed          global route    global route
====================  ==============  ==============  ==============  ==============  ==============
Link ingress inputs   +236.3/+18.0    +126.3/+18.0    +115.9/+29.8    +115.9/+29.8    +126.3/+18.0
Dispatch outputs      +138.4/+113.8   +28.4/+113.8    +6.7/+119.0     +6.7/+119.0     +28.4/+113.8
AXI4 inputs           +153.3/+11.9    +153.3/+11.9    +47.3/+91.3     +33.5/+83.3     +90.5/+56.9
AXI4 outputs          +101.7/+39.1    +101.7/+39.1    -79.0/+47.2     +20.1/+52.3     +71.2/+57.2
                                                      (15 missed)
Whole design          +61.7/+11.1     +28.4/+11.1     -79.0/+9.9      +6.7/+9.9       +28.4/+11.1
                                                      (15 missed)
====================  ==============  ==============  ==============  ==============  ==============

The tighter budgets cost exactly their 110 ps on the link and dispatch
paths, which revision A had kept in hand, and need no change of the
layout. The AXI4 paths lose 63 and 31 ps to the longer wires.

4. Static IR drop
-----------------

The first whole sign-off of revision B failed only its IR drop check::

    FAIL  ir           0 of 2 items passed, 604 s
            fail drop/VDD: 2.1061 % (at most 2), 14.7 mV at eco_axi_repeater23118 (516.186, 86.67)
            fail drop/VSS: 2.0386 % (at most 2), 14.3 mV at eco_axi_repeater23027 (490.806, 86.4)

Every point above 1% of drop lay at y = 85 to 90 um, the spine's first
rows over ports 6 and 7, where the repeaters had been placed in about
four rows. These rows take their supply from M1 and M2 rails fed from the
M9 straps every 21.6 um, so a row that feeds a string of repeaters drops
along its rail. ``repair.tcl`` now gives each repeater on the spine's
edge the next of 16 rows (``TOP_REVB_REPEATER_ROWS``), so that each rail
feeds about a quarter as many. Legalization then moved no repeater more
than 1.8 um from its planned place, against 12.5 um before.

==========================  ================  ================  ================
Figure                      Revision A        Revision B, try   Revision B
==========================  ================  ================  ================
Drop, VDD                   1.149%            2.106%            1.149%
Drop, VSS                   1.173%            2.039%            1.173%
Worst point, VDD            ``u_port7``       repeater at       ``u_port7``
                                              y = 86.67
==========================  ================  ================  ================

5. Dispatch outputs in flat timing
----------------------------------

With the repeaters spread, the whole sign-off passed (setup +55.2 ps at
SS, hold +1.7 ps at FF, output setup +55.7 ps at
``dispatch_rsp_flit[98]``). Flat timing of revision B
(``make revb-checks``) then failed on the same outputs::

    func   SS     setup outputs       -23.3  dispatch_rsp_flit[98]
    FAIL func/SS: setup slack -23.3 ps at 11 endpoints

Both read the path alike up to the port. They differ in the reference of
the 555 ps budget: flat timing counts it from the mean clock arrival over
every register of the hierarchy, partitions included, and its reference
register (in ``u_port6``) is clocked at 358.9 ps, while the top's
sign-off counts it from its own registers, whose mean is 411.1 ps. Flat
timing of revision A read the AXI4 outputs 72 ps below the top's
sign-off in the same way, which its budget of 500 ps could spare. The
path ran from the crossbar's register through an inverter and six
``BUFx2`` cells, about 52 ps each, to the west edge.

``repair.tcl`` now sizes the cells of the dispatch output paths after
the repeaters. It sets the dispatch output delay 110 ps tighter
(``TOP_REVB_DISPATCH_MARGIN``), runs the router's setup repair with
sizing alone, a few cells at a time, the clock cells and registers held
by dont_touch, then sets the 555 ps budget again and legalizes the
resized cells with all others locked. A margin of 90 ps gave +85.2 ps at
the top on the routed layout, which would have left about 6 ps in flat
timing, so 110 ps was taken.

=========================================  ==============  ==============
Figure                                     Spread only     With sizing
=========================================  ==============  ==============
Dispatch outputs, top, routed (flow)       +28.4 ps        +97.0 ps
Dispatch outputs, flat, SS                 -23.3 ps        see below
Cells resized                              0               737
Cells moved                                0               75
Added or moved, of 44,541                  1.45%           1.62%
=========================================  ==============  ==============

The frozen table no longer keeps placement, because legalization moved
75 of the resized cells. It keeps the ports, the clock tree, the logic
and the outline.

6. Sign-off
-----------

``signoff run signoff/mbm_top_revb.toml --record`` on the layout with the
sized dispatch paths ended in SIGNOFF PASS with 29 checks passed, in
both modes at SS and FF, and wrote the run's figures to
``runs/signoff.csv``. The lock check was not applicable in the checkout
that ran it. ``make signoff`` on a clean checkout of commit d5049c6 then
gave SIGNOFF PASS with 31 checks passed, lock and record among them, and
the same figures. The partitions are those of revision B. The project's
own checks on revision B are recorded in ``runs/hierarchy_checks.rst``
and ``runs/scan_and_reset_checks.rst``. The constraints set
exactly the revision B budgets, which the configuration lists, and the
sdc check passed against them. The figures are given below, beside those
of the whole sign-off of revision A. The excerpt of the report is
``signoff/reports/mbm_top_revb.txt``.

=====================================  ====================  ====================
Figure                                 Revision A            Revision B
=====================================  ====================  ====================
Setup at SS                            +55.5 ps              +55.2 ps
Output setup at SS, ``func``           +118.9 ps             +76.1 ps
                                       (``axi_awaddr[12]``)  (``axi_araddr[16]``)
Hold at FF                             +1.1 ps               +1.7 ps
Worst slew against its limit, FF       92 of 219 ps          166 of 320 ps
                                                             (``input209``)
Port register skew at SS, limit 55.6   50.0 ps               48.6 ps
Cell area                              5,099 um2             5,212 um2
Wire                                   867 mm                953 mm
Power                                  246.7 mW              247.4 mW
Static IR drop, VDD and VSS            1.15%, 1.17%          1.15%, 1.17%
=====================================  ====================  ====================

The worst setup path is the one of revision A, from
``u_crossbar.outcome_valid[3]`` into ``u_port3``, and the worst hold path
is its scan path between two write-track registers of the spill engine.

7. Disturbance and clock tree
-----------------------------

The frozen check compares the revision B layout with the DEF of
revision A and keeps the ports, the clock tree, the logic and the
outline. Its figures are given below.

=================  ======
Figure             Value
=================  ======
Cells added        648
Cells removed      0
Cells resized      737
Cells moved        75
Nets rerouted      2,009
=================  ======

The 648 repeaters and the 75 moved cells are 1.62% of the 44,541 cells
of revision A without fillers, against the limit of 3%. The stage logs
count the same figures as the ECO goes (``disturbance eco_4_route: 648
added, 0 removed, 737 resized, 75 moved, 1.62% of 44541 cells added or
moved``). The clock tree item reports 0 changes, so the clock-tree cells,
their places and their sinks match revision A::

    frozen       4 of 4 items passed
    clock_tree   0 changes
    logic        0 changes

The ECO stages hold every cell that drives a clock net, every flop, clock
gate and partition, and every clock net by dont_touch.

8. Guards
---------

The pin plan and the ECO stages stop on a bad input. Each guard below
was seen to fail once.

================================================  =====================================================
Bad input                                         Result
================================================  =====================================================
Base plan without ``axi_rdata[5]``                ``base plan has no pins ['axi_rdata[5]']``, exit 1
Reserved range cut to 630 to 664.2 um             ``671 free south tracks for 394 AXI4 pins``, exit 1
Pin plan with ``link7_rx_valid`` moved to 500 um  ``FLW-0323 link7_rx_valid stands at 557.964 0.120``,
                                                  exit 1
Empty start cell list                             ``FLW-0341 no start cells``, exit 1
================================================  =====================================================
