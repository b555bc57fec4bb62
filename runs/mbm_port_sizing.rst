Port partition sizing
=====================

1. Run
------

The partition RTL was synthesized at each look-ahead depth from 2 to 6,
with ``LOOKAHEAD_DEPTH`` changed in a copy of ``mbm_pkg.sv`` and every other
input as in ``make port-synth`` (slow corner, LVT, RVT and SLVT, registers
kept, 1.111 ns). Cells are standard-cell instances of the netlist, without
the four SRAMs. The scan area is the growth from swapping every flop for its
scan twin, computed by the floorplan generator.

2. Results
----------

The table gives the synthesized size and the synthesis estimate of the worst
setup slack at each depth.

=====  ======  ===========  =====  ===========  ==========  =================
Depth  Cells   Area (um2)   Flops  Scan (um2)   WNS (ps)    Core (um)
=====  ======  ===========  =====  ===========  ==========  =================
2       9,624       1,519.6  2,970        216.5      -150.7  132.03 x 66.96
3      11,324       1,729.3  3,354        244.5      -106.0  135.70 x 66.96
4      12,783       1,942.7  3,738        272.5      -128.7  139.37 x 69.12
5      14,806       2,165.2  4,122        300.5      -164.3  143.05 x 71.28
6      15,791       2,374.2  4,506        328.5      -135.0  146.45 x 73.44
=====  ======  ===========  =====  ===========  ==========  =================

No depth reaches the estimate of 22,000 cells. Depth 6 comes nearest, at
15,791 cells. Each step of depth adds 384 flops (three networks of 128 bits)
and about 1,500 to 2,000 cells.

The synthesis estimate of slack does not follow the depth. Its worst path
runs from ``outcome_block`` through a 7-bit add and subtract into
``u_backoff.source_count_q`` at every depth, and placement closes that path
(see the placement record).

3. Core size
------------

The core is derived by the floorplan generator from the synthesized netlist.
At depth 4 the figures are as follows.

=========================================  ===========
Item                                       Area (um2)
=========================================  ===========
Synthesized cells                              1,942.7
Scan swap                                        272.5
Cells after 16% growth (tree, repair, hold)    2,569.6
Taps                                              60.0
SRAMs (4 x 16.72 x 42 um)                      2,809.0
Core at 56% utilization                        9,633.5
=========================================  ===========

The core is 139.374 x 69.12 um (2.02:1) inside a die of 143.694 x 73.44 um,
with a margin of 2.16 um and the height rounded to 8 rows so
that the SRAMs sit flush with the north core edge and their pins stay on
the M4 tracks. After detailed placement the utilization is 54.0%, which
leaves 2 points for the clock tree and hold buffers before the routed 56%.

4. Not checked
--------------

Depths other than 4 were not placed. The growth of 16% is the middle of the
expected 8 to 24% and must be checked on the first routed partition.
