1 GHz Grade Closure
===================

1. Runs
-------

After the trial (``runs/grade_1ghz_trial.rst``) the grade was closed in
the runs below, each read at placement or global route first and routed
only with no gcell above its real tracks. Figures are the flow's own
reading at SS, from ``reports/*_timing_slow.rpt`` of each level, unless
a line names flat timing or sign-off. The flow reads the routed
partition about 20 ps below sign-off.

======  ===================================================  ============  ==========  ==========
Run     Change                                               Routed setup  Routed hold Utilization
======  ===================================================  ============  ==========  ==========
1       Trial, 1.3 settings at 1,000 ps                      +0.9 ps       +16.6 ps    56.54%
2       Budgets split again, scan flops sized, threshold     +10.7 ps      +16.4 ps    56.34%
        swaps first, stock power recovery
3       HB delay cells free for hold, own area recovery      +1.6 ps       n/a         54.49%
        at 15 ps
4       Repairs and recovery aim 20 ps past zero             +2.2 ps       n/a         54.68%
5       Repairs and recovery aim 35 ps past zero             +44.5 ps      n/a         54.99%
6       Routed hold margin 20 ps                             +36.8 ps      +20.0 ps    55.52%
======  ===================================================  ============  ==========  ==========

Routed hold is the flow's reading at FF. Runs 3 to 5 were read for area
first, and their hold was not read.

2. Partition area
-----------------

Run 2 met timing with the budgets of the trial's table, but the repair
after global route still added 40 um2, and neither the stock power
recovery (``repair_timing -recover_power``) nor a setup repair that
spends slack on area gave anything back:

.. code-block:: text

   area recovery: 0.0 um2 of cells given back, 6395.9 um2 left
   area recovery: -5.0 um2 of cells given back, 6434.0 um2 left

The hold repair after the tree was the largest cost: 2,491 buffers of
about 0.073 um2 in the trial, on the SRAM write enables and data and on
scan inputs. The 900 MHz lists bar every ``*xp*`` cell, the HB delay
cells among them. The grade frees those four cells for repair alone,
which took the hold buffers after the tree to 1,071 to 1,117. The grade
also sizes down, path by path, every logic cell whose paths keep the
margin and whose output slew stays under 250 ps
(``flow/mbm_port_1ghz/area_recovery.tcl``), after the repair that
follows the tree and again after global route. Clock, scan, spare and tie
cells stay as they are. In run 6 it gave back:

.. code-block:: text

   area recovery: 1942 of 1962 cells sized down, 31.64 um2 given back (margin 35.0 ps)
   area recovery: 1048 of 1181 cells sized down, 17.26 um2 given back (margin 35.0 ps)

That left the partition under the band (54.49% in run 3), so the freed
area was spent on margin: the repairs before routing aim 35 ps past zero,
and the routed hold margin is 20 ps, 5 ps more than at 900 MHz, because
threshold swaps shorten hold paths. The partition ended at 55.52%.

3. Top
------

The top takes revision B's needs in its flow (dispatch outputs at
555 ps, the AXI4 ports with the south-edge wire delays of 88 ps out and
30 ps in). With 150 ps of partition lead the flat check read 101.2 ps of
skew over the hierarchy, the partitions' first registers 12 ps before the
top's. A lead of 135 ps read 90.7 ps. Revision B built on that layout
then missed 13.3 ps flat on nine AXI4 data inputs into
``u_spill.read_hold_data``, whose paths carry four HB hold cells in
front of a register clocked 43 ps after the mean:

.. code-block:: text

   65.9  500.8 ^ input173/Y (BUFx4_ASAP7_75t_R)
   81.8  582.6 ^ hold16642/Y (HB4xp67_ASAP7_75t_R)
   28.3  610.9 ^ hold19592/Y (HB1xp67_ASAP7_75t_R)

With the partitions clocked within the top's spread, flat timing reads
the inputs' hold as the top does, so the grade drops the 20 ps input hold
margin of 900 MHz, which cut the miss to 4.8 ps on two endpoints.

A second lever on the same inputs, charging 60 ps of input wire in
revision A's flow, read worse (-14.6 ps on six), since the setup repair
cannot take out hold cells. Revision B's own ECO therefore steps each hold
cell on an AXI4 input path under 30 ps of setup one size down, where hold
keeps 10 ps at both corners: 16 cells resized, and the AXI4 inputs read
+4.2 ps in the flow's extracted timing and +5.5 ps flat. These three
attempts on the AXI4 inputs are listed below.

==================================================  ========================  =========================
Attempt                                             Revision B AXI4 inputs    Skew over the hierarchy
==================================================  ========================  =========================
Revision A flow charges 30 ps of input wire         -13.3 ps flat, 9 ends     92.7 ps
Input hold margin left out                          -4.8 ps flat, 2 ends      98.5 ps
Input wire charged at 60 ps (not kept)              -14.6 ps flat, 6 ends     85.7 ps
Hold cells sized down in the ECO                    +5.5 ps flat              98.5 ps
==================================================  ========================  =========================

The final layouts read as below in flat timing on the flow's parasitics
(``make grade-classes``, ``make flat-1ghz-revb``).

===========================  ================  ================
Flat timing                  Revision A        Revision B
===========================  ================  ================
Setup at SS                  +8.0 ps           +2.7 ps
Hold at FF                   +6.7 ps           +6.7 ps
Skew over the hierarchy      96.3 ps           98.5 ps
Insertion                    460.9 ps          463.1 ps
Dispatch outputs at 555 ps   n/a               +105.8 ps
AXI4 inputs, outputs         n/a               +5.5 ps, +149.9 ps
===========================  ================  ================

The top's worst flat path is internal to the top, from the spill engine's
refill flit register to a column register on the spine
(``u_spill.refill_flit[92]`` to ``column_refill_flit[92]``). The skew
over the hierarchy is set by two unused spare flops of edge clusters,
``spare_e19_flop0`` first at 334.8 ps and ``spare_l6_flop0`` last at
433.3 ps; the logic registers lie within about 86 ps.

4. Boundary budgets
-------------------

The budget table of the integration notes (section 8.2) was read on the
final layouts by ``make grade-boundary``:

.. code-block:: text

   class                  worst    partition     top uncert     sum   slack
   head_valid_to_grant    u_port2      132.6   759.3   33.0   925.0    75.0
   grant_to_pop           u_port2      619.4   207.0   33.0   859.4   164.5
   head_flit_to_slices    u_port7      158.8   690.9   33.0   882.7   139.6
   slot_to_port           u_port0      343.1   413.6   33.0   789.7   212.9
   credit_drop_to_status  u_port4      176.6   541.5   33.0   751.1   262.1

Moving the credit-drop budget from 170 to 300 ps also took the false
worst path out of the partition's synthesis, which then named a register
path of the look-ahead buffers (``u_backoff.epoch_q`` to ``head_req_epoch``)
and synthesized 17,655 cells.

5. Not run
----------

Useful skew was not used: the port registers read 20.1 ps of port skew in
the trial, and internal paths met without it. The arbitration pins and the
clock-gate master were left as they are.
