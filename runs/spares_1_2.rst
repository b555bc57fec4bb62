Spare clusters of release 1.2
=============================

1. Runs
-------

``make port-final`` and ``make top-final`` were run on this machine at four
threads, with the spare ports in the RTL and the spare clusters placed by
the scan stitch hook (``flow/spares/``). The figures are the flows' own
timing and global route unless a line names the sign-off. Release 1.1 was
rebuilt from its tag ``v1.1`` on the same machine as the baseline, and
gave the figures of its run record again (55.73% partition utilization,
2 tracks of global route overflow after the tree at the top).

2. Partition utilization
------------------------

With ten clusters the routed partition came to 56.37%, above the band of
55.0 to 56.0%. The spares themselves take 24.6 um2 (0.21% of the core).
The rest of the rise came from the repairs, which a moved placement
changes from run to run. Against the rebuilt release 1.1, by name prefix
of the routed cells::

    hold       273.4 -> 298.8 um2    hold buffers, more BUFx4 and fewer HB2xp67
    remap        3.4 ->  19.5 um2    cones rebuilt by setup repair
    output      38.5 ->  46.4 um2    port buffers sized up
    spare_c      0.0 ->  24.6 um2

The runs below were made to take area back from the repairs before
lowering the count.

=====================================================  ========  ============  ===============
Run                                                    Routed    Setup SS ps   Hold FF ps
=====================================================  ========  ============  ===============
Spares, no recovery                                    56.37%    +17.0         +16.3
Recovery after the global route, margin 3 ps           56.29%    +15.4         +16.2
Recovery after the global route, margin 0 ps           56.29%    +15.0         +16.4
Recovery after the tree and the global route, 5 ps     --        --            --
Recovery in the routed repair (chosen)                 55.65%    +5.4          +16.3
Routed hold margin 12 ps in place of 15 ps             56.21%    +6.3          +12.8
=====================================================  ========  ============  ===============

Recovery after the global route took back only 8 um2, because with both
corners loaded it gives up a downsize that breaks hold at FF. With
recovery after the tree as well, the global route left one track of
overflow on the M6 edge at the east side of bank 0, and the flow stopped.
The routed repair's own recovery sizes down cells on paths that keep more
than 1% of the period at its start. It took the partition to 55.65%, with
setup at +5.4 ps at SS in the flow and +12.7 ps in the partition's
sign-off run on the same layout, and hold at +16.3 ps at FF.

This recovery runs only where the routed setup slack exceeds 11.1 ps at
the start of the repair. A run whose spare blocks stood a few microns
away (the M3 strap rule of section 3, briefly applied to both levels)
started the repair at +8.3 ps, recovered nothing and ended at 56.37%.
The chosen layout repeats exactly at four threads, but a change that
moves the partition's placement can move it out of the band again.

A trial that lets hold repair use the kit's delay cells (``HB1xp67`` to
``HB4xp67``, barred by the ``*xp*`` pattern of the don't-use list) took
984 delay cells after the tree in place of 2,490 buffers, and the tree
stage's utilization from 55.45% to 54.12%. Its global route left one track
of overflow on the same M6 edge, and the routed utilization would likely
fall below the band's floor of 55.0%, so it was not taken further.

3. Top clusters
---------------

The first top runs stopped at the spares, and the causes were these.

* The first placement leaves some cells over the partitions, and an edge
  cluster centred there found no rows. Such cells are now moved to the
  nearest partition edge before the points are computed.
* Spare flops and XOR gates placed across an M3 supply strap failed the
  legalizer's blocked-layer check (DPL-0010, 16 cells). The straps of the
  layers in ``SPARE_STRAP_LAYERS`` (M3 at the top, none in the partition)
  are now kept clear.
* The post-tree script counted 40 partitions, because repair names the
  tie cells of the spare inputs after the instances (``u_port0_54``). It
  now selects the partitions by their master.

The first complete top had 40 clusters and failed its reach: the spare
report read 86.5 um, at an input buffer in the north-west corner. The
port buffers and the repair buffers along the margins are added after the
clusters are placed, so they were not among the points. The margins are
now sampled every 5 um and each edge cluster is put where it covers the
most uncovered points. The channels between the partitions have no rows.
Narrow margins between tap cells take a cluster spread over six rows.
The top then had 56 clusters and a reach of 33.7 um by the flow's
placement.

4. Top global route after the tree
----------------------------------

The overflow of the flow's global route after the tree, in tracks over
the adjusted capacity, is given below. No run had a gcell edge above its
real tracks.

==========================================  ========  =========================
Top                                         Overflow  Worst region
==========================================  ========  =========================
Release 1.1 rebuilt from ``v1.1``           2         spine centre
Release 1.2 views and RTL, no spares        121       M3 strap columns at the
                                                      south spine edge
Release 1.2, 40 clusters                    290       x = 372 to 375 um, full
                                                      spine height
Release 1.2, 56 clusters                    25        spine centre
Release 1.2, spares off the chain ends      29        spine centre
==========================================  ========  =========================

The released layout is the last row, at 29 tracks over the adjusted
capacity with no gcell above its real tracks.

The control run without spares shows that part of the rise comes from the
partition's new views and not from the spare cells. Its placement repair
added 1,199 more buffers than release 1.1 (7,225 against 6,026), and
boundary arcs of the partition moved by up to 34 ps in both directions
(``slot_grant`` setup +24 ps, ``head_req_next_valid`` clock to output
+34 ps, ``grant_req`` setup -12 ps). The overflow of each layout follows
its placement closely, so the figure of the released layout is the one
given in the README.

5. Top sign-off
---------------

The first whole sign-off of the top with the 56 clusters failed its port
skew::

    fail port_skew/func/SS/clk: 0.0666 ns (at most 0.05555), spare_e8_flop0/CLK
         at 0.4548, mean 0.3882; 2 of 629 port registers over

Chains are stitched by location, so chains began and ended on spare flops
of the edge clusters, which became port registers of ``scan_in`` and
``scan_out`` and are clocked late at the die edge. A spare flop at either
end of a chain now trades places with the nearest flop that is not a
spare (``flow/mbm_top/scan_stitch.tcl``). The next sign-off of the top
passed, and so did those of the other three levels; their figures are
recorded in ``runs/signoff.csv`` and the README.
