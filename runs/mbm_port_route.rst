Port partition route
====================

1. Run
------

``make port-final`` took the depth-6 partition, with the NAK payload in
flops, from synthesis through clock tree, global and detailed route, filler
cells and GDS, and wrote the LEF and the slow, fast and typical Liberty
views. Timing after the tree is read in the ``func`` mode, in one session
for each corner, with the port budgets counted from the mean clock arrival
and, after routing, with extracted wires. Four routes were run.

2. Results
----------

The table gives the last route (D) stage by stage. Area and cells are
standard cells without taps and fillers. Utilization counts cells, taps and
macros over the core.

=========  ======  ========  ========  =========  ========  ===  ======  ==========  ======  ==========
Stage      Corner  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cells   Area (um2)  Util.   Clock (ps)
=========  ======  ========  ========  =========  ========  ===  ======  ==========  ======  ==========
Placement  SS         +26.1       0.0      +15.6                 19,867     3,212.9  52.75%       ideal
Tree       SS         +13.8       0.0      +27.8                 22,520     3,477.0  55.04%         159
Tree       FF         +80.1       0.0      +10.0                 22,520     3,477.0  55.04%          93
Global     SS         +10.1       0.0      +30.9         0       23,021     3,515.5  55.37%         167
Global     FF         +76.3       0.0      +10.1         0       23,021     3,515.5  55.37%          98
Routed     SS         +18.9       0.0      +43.4         0    0  23,943     3,556.1  55.73%         156
Routed     FF         +84.7       0.0      +15.6         0    0  23,943     3,556.1  55.73%          92
=========  ======  ========  ========  =========  ========  ===  ======  ==========  ======  ==========

The clock column is the mean clock arrival at the registers. The tree has
211 buffers of ``BUFx12f`` in LVT, with a latency of 160 to 191 ps and
30.9 ps of skew at the slow corner, against the 250 ps and 60 ps of the
partition budget. Hold repair added 2,334 buffers after the tree, 518 at
global route and 922 after detailed routing. A first tree repaired with a hold margin of 20 ps took 3,804,
of which 1,570 were on scan links and 503 at SRAM inputs, so the margin is
10 ps. The core is 152.28 x 75.6 um in a die of 156.6 x 79.92 um.

The four routes are compared below.

=====================================  =============  ======  ======  ======
Figure                                 A              B       C       D
=====================================  =============  ======  ======  ======
Global route overflow (gcell edges)    106 (M6 72)    4 (M6)  0       0
Routed WNS at SS (ps)                  no wires read  +16.4   +19.0   +18.9
Routed hold at FF (ps)                 no wires read  +9.2    +8.0    +15.6
Utilization after routing              56.04%         55.85%  55.37%  55.73%
Clock fanout and slew limits           not read       fail    pass    pass
=====================================  =============  ======  ======  ======

3. Diagnosis and fixes
----------------------

Route A overflowed on M6 over the east macro of bank 0. The congestion
report named the write data nets of that bank, for example::

    _02397_ drv=u_queue_store.g_write_data[0].data_q[87] (27, 77)
            loads=_17585_ (53, 68)

The bank registers were fenced into their channel, but the scan flops have
only an inverted output, and the inverter behind each of them was free. The
placer put the inverters east of the bank, so every write data bit crossed
the macro twice on M6, the only horizontal layer over it. The inverters
between a bank register and its SRAM pin are now fenced with the register.
The overflow fell from 106 edges to 4.

The 4 edges of route B lay on M6 at the side edges of the macros, each one
track over the 25% reserve with free tracks left, where the write data
steps down from M6. M6 holds no cell pins, so its reserve is now 20%, and
route C has no overflow on any layer. The detailed router ended with no
violations in all three routes.

Global route finishes with overflow left, so ``make port-route`` now fails
when the stage writes a congestion report and sets the database aside. Run
on the database of route C with the M6 reserve back at 25%, the stage
exited 0 and left a report of one overflowing edge, which the check
failed.

Route A also ended at 56.04% utilization, which the layout check failed
against the 56% limit. The growth from the scan netlist to the routed
layout was 19%, not the 16% that the generator assumed, so the core is now
sized with 20%.

The first sign-off run on route B failed the clock limits. The two SRAMs of
each bank had been hung on the leaf net of their address register, which
then drove 34 pins against the fanout limit of 32, and their pin load
raised the clock slew at 16 registers of that leaf to 81.9 ps at the
typical corner (limit 60 ps). Each bank's SRAMs now have a clock buffer of
their own, fed from the same node as that leaf. In route C every register
clock pin is under 60 ps at the typical corner and no pin is over its
fanout limit.

Sign-off read the worst hold path of route C, from ``refill_flit`` into
``u_backoff.beat_flit_q`` at the fast corner, at 3.5 ps, where the routed
repair had read 8 ps. The repair after detailed routing now aims at 15 ps,
which cost 922 hold buffers and 0.36 points of utilization in route D.

The first routed timing reports of route A were read without wire
parasitics, because the extraction was not annotated to the timer. They
showed hold misses of 10 ps on ``refill_flit`` inputs that were not real.
The reports and the views now annotate the extracted wires.

4. Not checked
--------------

The SRAM clock pins reach 109 to 117 ps of slew at the typical corner.
Sign-off does not count macro pins in its clock slew limit, and the
SRAM's typical-only model makes every SRAM figure an estimate. Timing here
is read in ``func`` only, and the ``shift`` mode is left to sign-off. The
antenna rules were not checked, because ASAP7 has none.
