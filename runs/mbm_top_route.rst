Top level routing and GDS
=========================

1. Runs
-------

The top was routed with ``make top-final`` after the clock tree of
``runs/mbm_top_cts.rst``. Global routing uses M2 to M7 with the platform's
0.25 layer adjustment and keeps M7 over ports 6 and 7 free of signal
wires. Detailed routing is followed by the router's own repair of setup
and hold on extracted wires, filler cells, the final report and the GDS
merge with the partition's GDS.

The table lists the runs that decided something. Overflow counts the
tracks above the adjusted capacity of global routing, setup and hold are
those of the routed repair at SS and FF, and own cells count the top's
standard cells without taps and fillers.

===  ===========================================  ========  =====  ========  =======  =========
Run  Change                                       Overflow  DRC    Setup ps  Hold ps  Own cells
===  ===========================================  ========  =====  ========  =======  =========
1    First global route                           stopped   --     --        --       --
2    Side pins turned, stock repair after GRT     434       0      +18.7     +13.4    60,064
3    No repair after GRT, clock nets on M6, M7    419       0      +24.0     +9.8     43,894
4    Routed hold margin of 25 ps                  115       0      +4.9      +25.6    44,944
5    Routed hold margin of 5 ps, views of 07:15   524       0      +5.5      +11.1    38,979
===  ===========================================  ========  =====  ========  =======  =========

Runs 1 to 3 used interim partition views and run 4 and 5 the routed
views.

2. Pin access
-------------

Run 1 stopped in global routing, because no pin on the west and east
edges had an access point::

    [ERROR DRT-0073] No access point for PIN/apb_paddr[0]. 816 pins have none.

These pins are on M4, which runs east to west, but were drawn 0.024 um
deep and 0.24 um tall, the shape of a pin on a north or south edge.
``pins.tcl`` now turns the pin shape on the side edges.

3. Repair after global routing
------------------------------

The stock repair after global routing buffered every net that enters or
passes over a partition for sharper edges, which no limit asks for::

    [INFO RSZ-9972] Found 14869 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 15067 buffers in 14710 nets.

That repair is now skipped (``SKIP_INCREMENTAL_REPAIR``), and setup and
hold are repaired once, on extracted wires after detailed routing. The
top lost 16,000 cells for it and still met both corners.

4. Hold margin
--------------

The first timing reports of the routed top showed hold misses of up to
16 ps at FF that the routed repair did not see. The reports had extracted
the wires but never read them back, so timing ran without wire
parasitics (``LPN-0014``). Run 4 raised the routed hold margin to 25 ps on
that reading and added 5,800 hold cells. Once the reports read the
extracted wires back from a SPEF file they agreed with the repair, and
the margin returned to 5 ps (run 5).

5. Final layout
---------------

The figures of run 5 are given below.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Die                            665.28 x 241.92 um, spine 70.2 um
Partition outline              156.6 x 79.92 um, channels 6.264 um
Own cells (synthesis, routed)  17,882 and 38,979, 5,218 um2
Hold cells (tree, routing)     1,955 and 3,560
Global route                   524 tracks over adjusted capacity, none
                               over the real tracks (worst gcell 99%)
Detailed route                 0 violations
Static IR drop (flow report)   VDD 1.13%, VSS 1.21%
GDS                            8 partitions merged, 115.9 MB
=============================  ==========================================

The GDS is written by KLayout from the final DEF, with the standard cells
of all three threshold voltages and the partition's GDS. The SRAMs inside
the partition have no layout in the platform and stay empty cells. The
grid joins the partitions' M6 straps through M7 straps with a cut pitch
of 0.078 um and reaches the M9 pins through M8 with a cut pitch of
0.114 um. The drop figures come from the flow's own analysis with
default activity, with M8 and M9 at 8.4 and 8.9 mohm a square.

6. Open
-------

The own cells stand above the ceiling of 32,000. The detailed router
leaves 120 markers uncounted that lie between the M7 keep-out over ports
6 and 7 and the M7 supply straps. Global routing meets the real tracks
but not the adjusted capacity.
