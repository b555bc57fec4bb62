Port partition placement
========================

1. Run
------

``make port-place`` took the partition RTL at look-ahead depth 4 through
synthesis, the floorplan with scan swap, a first global placement with the
chain stitch, timing-driven global placement, repair and detailed
placement. Timing is read at the slow corner in the ``func`` mode, with
ideal clocks, 5% derates, 33 ps setup uncertainty and placement parasitics
(``build/mbm_port/reports/3_place_timing.rpt``). The target at this stage is
a worst setup slack no worse than -56 ps.

2. Results
----------

Three placements were run. The table gives their figures.

======================================  ==========  ==========  =========  ======  ===========  ======
Placement                               WNS (ps)    TNS (ps)    Hold (ps)  Cells   Area (um2)   Util.
======================================  ==========  ==========  =========  ======  ===========  ======
A: first placement                            -5.7        -5.7       16.0  14,404      2,334.6  53.9%
B: bank registers fenced in channels         -10.4       -10.4       15.0  14,630      2,348.4  54.0%
C: chains ending at their own pins           -19.5       -19.5       16.1  14,564      2,344.8  54.0%
======================================  ==========  ==========  =========  ======  ===========  ======

Global placement ended at an overflow of 0.098 in all three. The four chains
hold 935, 935, 935 and 933 flops.

3. Diagnosis and fixes
----------------------

In placement A the placer left both bank channels empty and drew the
address and write data registers into the middle of the partition, so the
128-bit buses crossed the macro faces. The flops that drive the SRAM inputs
and those loaded from the read data (265 for each bank) are now held in
their channel by an inclusive region. Placement B shows them there.

Placement B then failed on ``scan_out[0]``::

    scan_out[0] (output)                  167.0  177.4  -10.4 (VIOLATED)

The chains ran from the spine edge to the north edge, and all four chain
ends were placed at the east end of the spine edge, so the last flop of
chain 0 drove 120 um of wire inside the 200 ps output budget. Each chain now
runs north through the west half of its strip and back south through the
east half, and its ``scan_in`` and ``scan_out`` pins stand in the middle of
the strip. In placement C the same endpoint has 46.5 ps of slack.

The worst path of placement C enters on ``grant_fwd`` at 320 ps, fans out to
the pop logic, and reaches ``head_next_valid`` of the forward look-ahead
through three full-adder stages::

    320.0  320.0 v input external delay
     38.7  370.1 v input171/Y (BUFx3_ASAP7_75t_SL)
     59.2  713.3 v _21251_/CON (FAx1_ASAP7_75t_R)
     86.4  799.7 ^ _21253_/SN (FAx1_ASAP7_75t_R)
                 -19.5   slack (VIOLATED)

It is one endpoint and within the target. It is an RTL matter: the next
valid flag is computed from an occupancy sum that includes the pop, where
the plan keeps the pop to a select after the grant.

4. Not checked
--------------

No clock tree, routing or congestion map was run, so hold, clock skew and
the port budgets against the mean clock arrival are not yet judged. Hold
figures before the tree are not meaningful. The SRAM timing rests on its
typical-only model and is an estimate.
