1 GHz Grade Trial
=================

1. Run
------

Both levels of the 1 GHz grade were synthesized and laid out at a
1,000 ps clock with the layout settings, scan, clock gates, derates and
uncertainty of release 1.3 (commit f8beef1: ``make port-1ghz-final``,
``make top-1ghz-final``). Only the period in the two constraint files
and the crossing bound of the top changed. The partition's synthesis
started while the cause of the 1.3 cell count was being traced, and that
cause was recorded (``runs/skew_and_cells_1_3.rst``) before any figure of
the trial was used. It is the cause named in section 2 below.
The trial was placed first and read at placement. Both levels were then
routed, because the placed slack was within 2% of the period at both
levels and the top's placement-stage global route was no worse than that
of the 1.3 top (section 4). The routed layouts were read by the flat
timing sessions of the project's checks on the flow's own parasitics
(``make grade-classes``) and by ``signoff run --only timing`` on each
level.

2. Figures by stage
-------------------

The flow's own timing at SS after each stage is given below.

==================  ==========  ==========  ======  ========  =========
Partition stage     Setup WNS   Setup TNS   Cells   Area      Utiliz.
==================  ==========  ==========  ======  ========  =========
Synthesis           -181.0 ps   n/a         17,473  n/a       n/a
Placement           -1.9 ps     -2.2 ps     20,597  3,281.5   53.35%
Clock tree          -26.5 ps    -123.8 ps   23,523  3,551.1   55.69%
Global route        -13.6 ps    -61.2 ps    24,206  3,607.6   56.18%
Detailed route      +0.9 ps     0.0 ps      25,005  3,648.3   56.54%
==================  ==========  ==========  ======  ========  =========

Synthesis names the credit-drop pulse as its latest path, 82 ps short by
its own estimate of the layout:

.. code-block:: text

   [FLOW-046] the latest path runs from u_ingress.status_credit_drop$_SDFF_PP0_/QN to spare_out[0]

The partition's routed hold slack is +16.6 ps at FF. After the tree the
flow inserted 2,491 hold buffers (3.2% of the area), as the 900 MHz flow
did (2,490), mostly on the SRAM write enables and data and on scan
inputs. The partition's routed timing meets, but its utilization of
56.54% fails the band of 55 to 56%, because the routed repair's area
recovery acts only above 1% of the period of setup slack, and the repair
on extracted wires added 799 cells and 40.7 um2.

The top placed with no setup miss at SS (worst register path +65.5 ps,
``u_spill.responded[6]``) and routed with none, with +7.3 ps of hold at
FF by the flow's reading. Its final netlist holds 9.76% SLVT cells and
the partition 5.0%.

3. Paths by class
-----------------

Flat timing of the routed trial at SS in func mode, with every endpoint
under 50 ps of slack put in a class by where its path starts and ends,
gave the table below. The flat setup slack is +13.1 ps and the hold slack
+29.0 ps.

=====================  ========  =======  ========  ==================================================
Class                  Under 50  Failing  Worst     Worst path
=====================  ========  =======  ========  ==================================================
Partition internal     0         0        n/a       none under 50 ps
Partition to top       3         0        +39.5 ps  ``u_crossbar.outcome_valid[7]`` to ``u_port7`` due
Top internal           14        0        +13.1 ps  ``u_spill.write_track_count[1]`` to read count
Die ports              3         0        +17.2 ps  ``axi_rvalid`` to the read data clock gate
=====================  ========  =======  ========  ==================================================

Revision B of the grade was built on the trial as an ECO
(``runs/mbm_top_1ghz_revb.rst``). It put the cost of the south-edge wires
at 88 ps on the AXI4 outputs and 26 ps on the inputs, and found that its
sizing does not reach the AXI4 input paths.

The same reading with revision B's budgets (dispatch outputs 555 ps, link
ingress 610 ps) and the AXI4 ports charged with the south-edge wires of
revision B's first ECO (63 ps on outputs, 31 ps on inputs) leaves the
first three classes as they are and gives 31 die-port endpoints under
50 ps, 3 of them failing:

.. code-block:: text

   -13.8  axi_rvalid -> u_spill.u_read_data_gate.u_icg/ENA          (31 ps of wire charged)
   -12.9  u_crossbar.dispatch_req_flit[38]$_DFF_P_/QN -> dispatch_req_flit[38]
   -11.0  axi_bvalid -> u_spill.axi_bready$_SDFF_PP0_/D              (31 ps of wire charged)

The sign-off timing of each level on the routed trial agreed. The
partition passed every timing item with +20.5 ps of setup and +15.6 ps
of hold, 25.6 ps of skew and 6.1 ps of port skew. The top failed one
item:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 206 s
         fail setup/func/SS: -0.010908 ns (at least 0), axi_rvalid to u_spill.u_read_data_gate.u_icg/ENA; 2 of 14953 endpoints miss

4. Congestion
-------------

The top's placed layout was routed globally, as was the 1.3 top's placed
layout rebuilt as the baseline (``make top-congestion-3_place`` and
``make top-1ghz-congestion-3_place``).

===========================  ===============  ============  ======================
Placed top                   Edges over       Tracks over   Edges above real tracks
===========================  ===============  ============  ======================
Release 1.3 at 900 MHz       16               16            0
1 GHz trial                  1                1             0
===========================  ===============  ============  ======================

5. Clock of the top
-------------------

The top's trunk, H-tree and leaf trees were built with the 1.3 settings.
Sign-off read the 628 registers on ``clk`` port paths within 20.1 ps of
their mean arrival at SS and 13.1 ps at FF, against the 50 ps that 5% of
the period allows, so the tree already meets the aim of about 40 ps and
needs no change for the grade. Skew over the top's registers was 65.5 ps
and insertion 379.5 ps.

.. code-block:: text

   port_skew/func/SS/clk  0.020058 ns (at most 0.05), u_crossbar.outcome_block[3]$_SDFF_PP0_/CLK at 0.3594, mean 0.3795; 0 of 628 port registers over
   port_skew/func/FF/clk  0.013093 ns (at most 0.05), u_spill.axi_wdata[30]$_DFF_P_/CLK at 0.2324, mean 0.2455; 0 of 628 port registers over

The top's timing run also failed its exceptions item, because the top's
constraints were edited for the second run while the run was going, so
that the line numbers it had read no longer held the comments. The
exceptions are judged again in the next run.

6. Plan of levers
-----------------

The trial shows a smaller gap than the plan's estimate of 99 ps in the
partition and 70 ps at the top, because the repair already used SLVT and
sizing where the 900 MHz layouts did not need them. What limits the grade
is the partition's area, the spine-edge budgets that were set for
1,111 ps, and revision B's needs at the top. The levers below go into the
second run, each with the gain expected from the trial's figures.

=====================================  ===========================================  ==========================
Lever                                  Where                                        Expected gain
=====================================  ===========================================  ==========================
Threshold swaps before upsizing        partition repair after the tree              no area for the first 15 ps
Path-by-path area recovery             partition, after the tree, 15 ps kept        30 to 50 um2 (0.5 to 0.8%)
Faster scan-flop masters               repair may size ``SDFH*`` at both levels     10 to 25 ps on flop paths
Budgets split again (section 7)        partition constraints                        removes the false synthesis
                                                                                    path, head flits +40 ps
Revision B's needs in revision A       top flow: dispatch 555 ps, AXI4 wire loss    the 3 failing ports closed
SLVT where needed                      both levels, below the 28% cap               used by the repair already
Useful skew                            internal registers only                      held back, not needed yet
=====================================  ===========================================  ==========================

7. Boundary paths
-----------------

Flat timing of the trial split the worst path of each class and instance
at the partition pin (``flow/timing/boundary_paths.tcl``,
``flow/timing/boundary_budgets.py``). The partition part counts from the
mean clock arrival of the hierarchy to the partition's last driver, or
from the partition's first load to the capture, and the top part holds
the rest, its wire included. Each figure is that of the worst instance.

======================  =========  ========  ===========  ========  ===========
Class                   Partition  Top       Uncertainty  Sum       Worst slack
======================  =========  ========  ===========  ========  ===========
Head valid to grant     174.3 ps   751.0 ps  33 ps        958.3 ps  +72.4 ps
Grant to pop enables    618.7 ps   218.0 ps  33 ps        869.7 ps  +148.0 ps
Head flit to slices     185.5 ps   625.4 ps  33 ps        843.9 ps  +204.5 ps
Pool slot to a port     451.1 ps   422.0 ps  33 ps        906.1 ps  +117.3 ps
Credit drop to STATUS   145.4 ps   417.5 ps  33 ps        595.9 ps  +419.7 ps
======================  =========  ========  ===========  ========  ===========

The pool's slot reaches the partitions 422 ps after the clock, later
than the 320 ps that the partition's constraints assumed, and the head
flits and the credit-drop pulse leave the partition well before the top
needs them. The budgets of the second run follow from this table and
stand in the integration notes.

8. Not run
----------

The trial was not signed off as a whole: only the timing groups ran.
Revision B of the grade was not built on the trial.
