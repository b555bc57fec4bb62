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

All fixes went into one placement.

* Grid. M3 straps of 90 nm under each M9 strap gather the rails, and
  narrow M8 straps (0.4 um at a 5.4 um pitch) cross the spine, so the
  stacks through M4 to M7 stand only where an M3 strap meets an M8 strap,
  with one row of cuts. The spine has 890 such stacks in place of 10,229.
  The M9 straps, and so the partitions' supply, are unchanged.
* Side pins on M4 and M6, six tracks apart on each layer, taken nearest
  the spine centre. At 46.17 um the dispatch field stands within
  87.5 to 130.4 um, inside the spine (85.86 to 132.03 um), on 150 M4 and
  112 M6 slots. The AXI4 field takes the spine's 280 slots and stands
  beside ports 3 and 7 with the other 114 (76.6 to 141.3 um), where their
  wires turn into the spine in the 10.15 um east margin.
* Height. The spine is 46.17 um, the most that meets 145,000 um2 at the
  same width: 665.28 x 217.89 um, 144,958 um2.

Cell density and repeater spacing were left as they were, because the
crowded edges lay at the stack columns and no longer overflowed once the
stacks were thinned.

3. Height gate
--------------

Each candidate was built from the same netlist through the clock tree
and hold repair and routed globally by the flow. Setup and hold are
those of the repair after the tree at SS.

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
