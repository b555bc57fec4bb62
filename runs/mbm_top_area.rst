Top area recovery
=================

1. Causes
---------

Release 1.0 left the top at 665.28 x 241.92 um (160,945 um2) with a
70.2 um spine, while its own cells fill about 11% of the spine. The
spine's height is set by the horizontal tracks of M2, M4 and M6, because
the partitions keep M1 to M6 and the top has only M7 over them. The
causes were read from two global routes of revision A at 70.2 um, both
of the current RTL: the flow's route after the clock tree and hold
repair in the release 1.0 build (commit d712189), and a route of the
same build's placement by ``make top-congestion-3_place`` as the
baseline for placement-stage comparisons.

The table gives the global router's own overflow, in tracks above the
adjusted capacity (0.25 on every layer). No gcell edge stood above its
real tracks in either route.

==========================  =====  =====  =====  =====  ========================
Route at 70.2 um            M2     M4     M6     Total  Worst gcell
==========================  =====  =====  =====  =====  ========================
Placement (baseline)        9      2      0      12     100% of routable
After the tree, release     335    449    529    1,349  105% of routable
==========================  =====  =====  =====  =====  ========================

``flow/mbm_top/congestion.py`` counts the wires across each gcell edge
from the route guides and places the router's overflow edges on a map
(``doc/images/mbm_top_congestion_1_0.png``, overflow in white). Its
figures for the release route are below.

.. code-block:: text

   Wires across the spine at each cut, against its real tracks
     x (um)            M2            M4            M6         total
       29.9    121 / 1947     269 / 1460     114 / 1095     504 / 4502
      332.6    457 / 1947     474 / 1460     232 / 1095    1163 / 4502
      635.1     58 / 1947     224 / 1460     114 / 1095     396 / 4502

   gcell edges in the congestion report: 995
     spine, other                          754
     spine centre (60 um)                  241
     within 0.6 um of an M9 strap: 924 (93%, on 26% of the width)

The findings, by weight:

* The grid's via stacks. Each rail of the spine's rows joined the M9
  straps by its own stack from M2 to M9, so 10,229 stacks stood in
  columns under the straps, one on every rail of its net, each with a
  pad on M4 and on M6. At a strap, one M6 track in eight and one M4
  track in eleven was taken. 93% of the overflow edges lie in those
  columns, which cover 26% of the width. The map shows them as white
  stripes every 10.8 um.
* Where the spine's cells stand. The overflow lies between x = 200 and
  400 um and y = 100 and 125 um, around the arbiter at the die centre,
  where the spine's demand peaks at 1,163 wires. M4 carries most of it
  (mean 4.0 wires of 11 tracks on an edge at the centre), M6 less (2.5 of
  8), since the stacks cut M6 hardest.
* The side pin fields. The dispatch field stood on M4 alone, 262 pins at
  six tracks over 75.5 um, centred on the spine. At 46 um it would reach
  15 um into the margins beside ports 0 and 4. The AXI4 field, 394 pins
  over 113.5 um, cannot fit a 46 um spine on one layer or on two.
* The clock. M6 is the only horizontal clock layer, and the trunk's
  legs along the spine take it at twice the width and spacing.
* The long buses (dispatch chains, spill chain, refill bus and
  arbitration signals) make the 1,163 wires at the centre, against 2,964
  real tracks on M2, M4 and M6 at 46.17 um. They fit, but only if the
  stacks stop cutting M4 and M6.

2. Fixes
--------

The fixes of the first placement at the new height are listed below. The
runs after it (section 4) changed the grid, the placement of the AXI4
output registers, the flow's port margins and the partition clock
balancing, each for a cause read from the run before.

* Grid. The rails join M3 straps, and the M3 straps join narrow M8
  straps that cross the M9 straps, so no stack stands on every rail.
* Side pins on M4 and M6, six tracks apart on each layer, taken nearest
  the spine centre. At 46.17 um the dispatch field stands within 87.5 to
  130.4 um, inside the spine (85.86 to 132.03 um), on 150 M4 and 112 M6
  slots. The AXI4 field takes the spine's 280 slots and stands beside
  ports 3 and 7 with the other 114 (76.6 to 141.3 um), where their wires
  turn into the spine in the 10.15 um east margin.
* Height. The spine is 46.17 um, the most that meets 145,000 um2 at the
  same width: 665.28 x 217.89 um, 144,958 um2.

Cell density and repeater spacing were left as they were, because the
crowded edges lay at the stack columns and no longer overflowed once the
stacks were thinned.

3. Height gate
--------------

Each candidate was built from the same netlist, with the first grid
(90 nm M3 straps under the M9 straps, 0.4 um M8 straps every 5.4 um)
and the side pins, through the clock tree and hold repair, and routed
globally by the flow. Setup and hold are those of the repair after the
tree at SS.

=========  ==========  ===================  ==========  ========  =======  ==========
Spine      Die (um2)   Overflow M2/M4/M6    Total       Setup ps  Hold ps  Hold cells
=========  ==========  ===================  ==========  ========  =======  ==========
70.2 um    160,945     335 / 449 / 529      1,349       +0.0      +10.0    2,053
46.17 um   144,958     12 / 8 / 3           23          -7.6      +10.0    2,409
43.47 um   142,983     23 / 23 / 22         68          0.0       +10.0    2,631
40.77 um   141,187     445 / 338 / 386      1,169       0.0       +10.0    2,496
=========  ==========  ===================  ==========  ========  =======  ==========

No candidate has a gcell edge above its real tracks (the router's
GRT-9010 line). The 40.77 um spine is back at the release 1.0 overflow.
46.17 um was chosen: it meets the outline goal with the least overflow
and leaves the most room for revision B's AXI4 repeaters, which stand
along the spine's edge. Only that height was routed in detail.

4. Runs at 46.17 um
-------------------

The table gives each run's change against the run before, the overflow of
the flow's global route after the tree, the routed DRC count, and the
worst setup and hold. Setup and hold are the flow's own routed timing at
SS and FF unless the column names the sign-off (SO) or flat timing on the
flow's parasitics (flat). Own cells are the top's standard cells after
routing, without taps, fillers and decaps.

===  ==========================================  ========  ====  ===================  =================  =========
Run  Change                                      Overflow  DRC   Setup ps             Hold ps            Own cells
===  ==========================================  ========  ====  ===================  =================  =========
1    First grid, side pins, 46.17 um             23        0     -0.8; SO +10.6;      +11.0; SO +8.7;    38,514
                                                                 flat -47.0           flat -12.6
2    M3 straps of 306 nm every 10.8 um, M8       44        2     not read             not read           --
     every 2.7 um, dispatch and AXI4 output
     registers held at the spine's ends
3    As 2 with a site of padding in global and   1,003     0     0.0; flat -30.4      +10.6; flat +10.6  --
     detailed placement
4    As 2, padding in detailed placement only    --        1     not read             not read           --
5    M3 straps of 162 nm, M8 of 0.4 um every     103       0     0.0                  +11.1              --
     1.35 um, no padding
6    As 5 with the flow's port margins (outputs  52        0     0.0; flat +0.6       +11.4; flat +0.6   --
     80 ps, inputs 40 ps)
7    As 6, AXI4 output registers held, the       4         0     0.0; flat +4.6       +9.2; flat +9.2    --
     dispatch output registers free
8    As 7, input margin 20 ps                    22        0     0.0; flat +53.5      +2.5; flat +4.0    --
9    Balance buffers taken back where they       5         0     -2.9; flat -2.9      +6.2; flat +7.7    --
     overshoot
10   Partition pins no earlier than 150 ps       2         0     0.0; SO +25.6;       +12.8; SO +11.9;   see 5.
     before the top's mean register arrival                      flat +0.6            flat +12.8
===  ==========================================  ========  ====  ===================  =================  =========

Run 1 routed clean but failed static IR drop at sign-off, 2.10% on VDD
and 2.07% on VSS against the top's 2.0%, at clock buffers in the spine
centre:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 541 s
         fail drop/VDD: 2.1016 % (at most 2), 14.7 mV at clkbuf_leaf_65_clk_tap1_out (257.904, 100.71)
         fail drop/VSS: 2.0749 % (at most 2), 14.5 mV at clkbuf_leaf_0_clk_tap1_out (257.418, 102.06)

Its 890 stacks from M3 to M8 had one cut each, against eight cuts in each
of 10,229 stacks in release 1.0. Flat timing also failed. Placed by
connectivity alone, the AXI4 output registers stood near the die centre,
up to 355 um from their pins (``axi_wvalid``, -47.0 ps), and the inputs
that the top's registers take missed hold by 12.6 ps, because flat timing
counts the budgets from the mean arrival over the hierarchy, 41 ps ahead
of the top's own registers.

Run 2 widened the M3 straps for more cuts, and the router left two shorts
on M2, each at the pins of an ``OA331x1`` cell within about 1 um of an M3
strap, whose width took the M3 tracks that their pin access needed. Run 3
routed clean with padding but spread the centre's logic, and global
overflow rose to 1,003 tracks; run 4 left one short at the same kind of
cell. Run 5 went back to narrow M3 straps and made up the cuts with M8
straps every 1.35 um: 6,256 stacks of two cuts. It routed clean, and the
flow's drop analysis read 0.82% against 1.26% for release 1.0.

Runs 6 to 8 set the flow's port margins. Holding the dispatch output
registers at the west end (run 6) moved the whole spine into the path from
the far crossbar slices to them (+0.6 ps flat), so only the AXI4 registers
stay held. An input margin of 40 ps padded AXI4 input paths that pass
through the spill engine's logic, and revision B then missed its AXI4
inputs by 7.7 ps in the flow's timing; 20 ps cleared both.

Run 8 left the partition clock pins 33 ps apart: the balance loop added a
buffer of 20 to 35 ps to pins that were only a few ps early. Run 9 takes
such a buffer back, and the skew over the hierarchy then read 100.6 ps,
because the shorter trunk reaches the partition pins sooner than the top's
leaves reach their registers. Run 10 sets the target no earlier than
150 ps before the top's mean register arrival: the pins stand at 194.7 to
222.4 ps, and the skew reads 79.5 ps with 444.8 ps of insertion. The flat
setup of run 10 (+0.6 ps on the flow's parasitics) is the arbiter's grant
to a crossbar slice, which the top's sign-off reads at +25.6 ps.

Runs 8 to 10 were not built as their settings say. The flow's synthesis
stage writes the constraints as its environment reads them, and the
placement stages start from that copy, but the stage did not count the
layout settings among its inputs. After the input margin went from 40 to
20 ps (run 8), the placement repair of runs 8 to 10 still used 40 ps,
while the tree and routing stages used 20 ps. The release run from an
empty build found it: its ``mbm_top`` sign-off read +53.4 ps of setup
where the record of run 10 held +25.6 ps, and failed the record check.
The synthesis stage now counts the layout settings, and the figures of
release 1.1 are those of its clean run (``runs/release_1_1.rst``).

5. Release layout
-----------------

The first release 1.1 run from an empty build (commit 8fca8d1) gave the
layout that release 1.1 keeps. Its global route after the tree against
that of release 1.0 is given below, with the mean wires across one gcell
edge of the spine centre from ``make top-congestion``'s reading of the
flow's guides (tracks of one edge: M2 15, M4 11, M6 8).

=================================  ===================  ===================
Figure                             Release 1.0          Release 1.1
=================================  ===================  ===================
Spine                              70.2 um              46.17 um
Overflow, M2 / M4 / M6             335 / 449 / 529      1 / 0 / 1
Gcell edges above real tracks      0                    0
Tightest area                      105% of routable     104% of routable
Spine centre, M2 / M4 / M6 mean    3.11 / 4.03 / 2.50   4.85 / 5.87 / 4.09
Wires across the die centre        1,163                1,189
Total wire length, global route    947,654 um           935,497 um
=================================  ===================  ===================

M6 now carries 4.09 wires on an edge at the centre against 2.50, so the
buses are shared between M4 and M6 as finding 17 asks, and the centre's
wiring fits 46.17 um with 34% fewer tracks than 70.2 um gave it.
