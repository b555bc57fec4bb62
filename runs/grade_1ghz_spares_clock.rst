1 GHz Top: Spare Reach and Skew over the Hierarchy
===================================================

The first complete 1 GHz layouts (``runs/grade_1ghz_closure.rst``) left
two of the grade's project checks open: the top's spare reach read
43.90 um against 40 um, and the skew over the hierarchy read 104.1 ps
(revision A) and 105.2 ps (revision B) against 100 ps, both on the
sign-off's parasitics. This record gives the cause of each, the change,
and the figures of the rebuilt layouts. The partitions are not changed:
their routed DEFs are byte-equal to those of the first layouts.

1. Spare reach
--------------

The farthest logic cells from a cluster were slew and timing buffers that
repair put at the north edge of the spine's west end (``load_slew19207``
at 56.3, 131.2 um and four more within 3 um of it), 43.2 to 43.7 um from
clusters ``s15``, ``s12`` and ``s20``. The cluster script aims the spine
clusters at the cells of the first placement and at samples of the die
margins, and the first placement left that part of the spine almost
empty, so no cluster was aimed there.

Change: the spine is sampled every 5 um as the margins are
(``flow/spares/clusters.py``), so the cover reaches all of it wherever
repair puts cells later. The 900 MHz grade reads its own copy of the
script in ``base/``. Run on the first layout's placement, the script gave
56 clusters as before, and its farthest routed cell fell from 43.7 um to
33.0 um (a scripted estimate from cell origins, not the spare report).

2. Skew over the hierarchy
--------------------------

On the sign-off's parasitics the logic registers of the first layout
spanned 346.9 to 403.7 ps at the top and up to 428.7 ps at the SRAMs
(81.8 ps in all). The ends were unused spare flops of the margin clusters:
``spare_l1_flop1`` at 342.2 ps and ``spare_l6_flop0`` at 446.3 ps (mean
of early and late arrival at SS with derates). The clock path of
``spare_l6_flop0`` read on the sign-off's parasitics shows the cause: its
leaf buffer at the south edge drives that flop alone and is reached over
a branch from the spine, and the step to that buffer takes 100.7 ps (late)
where the placement estimate at the tree step gave 43.4 ps. Both flops of
cluster ``l6`` read 382 ps at the tree step, and 430.6 and 476.8 ps (late)
at sign-off. The flow's own extraction after routing already showed it
(``spare_l6_flop0`` at 460.9 ps), so the imbalance can be seen and mended
on the routed layout.

The router's own tree repair, run on the routed first layout with a
60 ps skew bound, changed no cell and no connection, and was not used.
Why it left the tree alone was not traced.

Change: after detailed routing and ahead of the routed repair,
``flow/spares/spare_clock.tcl`` reads the arrivals on extracted
wires at SS and takes the span of the top's logic registers. A spare flop
outside the span moves to the leaf net of a register within 20 um
(``SPARE_CLOCK_REACH``) on the free tree whose arrival lies nearer the
mean; a leaf buffer left without loads is removed; flops still early get
a ``BUFx2`` ahead of them, up to three; the nets are routed again. It runs
in the 1 GHz top alone (``flow/grade_1ghz.mk``). On the rebuilt layout it
moved 4 flops (``spare_e2_flop1``, ``spare_l4_flop0``,
``spare_e14_flop1``, ``spare_e10_flop0``), removed 3 leaf buffers, and put
one buffer ahead of each of the flop pairs of ``l4``, ``e7``, ``e8``,
``l0`` and ``e3``, each 20 to 22 ps later (routing log of the top's
``5_2_route`` stage). No logic register and no tree cell above the
leaves was touched.

3. Figures of the rebuilt layouts
---------------------------------

Both changes were built together with ``make top-1ghz`` and ``make
top-1ghz-revb`` in the development checkout (commit 759c5c1), and read
with sign-off runs of the figure-giving checks (``--only
size,placement,routing,power,macros,parasitics,corners,slack,clocks,
constrained,exceptions,electrical,sdc,ir``, with ``--record``), the
grade's hierarchy checks on those runs' parasitics and the spare report.

.. code-block:: text

   Figure                              First layouts       Rebuilt layouts
   Skew over the hierarchy, SS (A/B)   104.1 / 105.2 ps    78.9 / 81.4 ps
   Insertion over the hierarchy (A/B)  476.8 / 478.0 ps    471.8 / 474.4 ps
   Skew on the flow's parasitics (A)   96.3 ps             83.9 ps
   Top spare reach (A/B)               43.90 um            32.43 / 32.43 um
   Top clusters, cells                 56, 1,108           56, 1,108
   Top setup at SS, hold at FF (A)     +27.8, +5.6 ps      +30.4, +8.4 ps
   Top setup at SS, hold at FF (B)     +9.4, +5.6 ps       +20.0, +8.4 ps
   Flat setup at SS, hold at FF (A)    +27.9, +5.6 ps      +30.4, +8.4 ps
   Flat setup at SS, hold at FF (B)    +6.9, +5.6 ps       +27.8, +8.4 ps
   Port skew at the top, SS/FF (A)     29.3 ps / --        49.1 / 38.9 ps
   Port skew at the top, SS/FF (B)     --                  49.7 / 39.4 ps
   Top cell area (A/B)                 5,111.0 / 5,180.8   5,202.7 / 5,276.1 um2

Revision B's flat setup at SS by port group, on the flow's own
parasitics (``make flat-1ghz-revb`` on the rebuilt layouts, run after the
release run; the first layouts' figures are in
``runs/mbm_top_1ghz_revb.rst``):

.. code-block:: text

   group             setup_ps  missed  endpoint
   link_ingress      37.6      0       u_port4/u_ingress.rx_flit_q[73]$_DFF_P_/D
   dispatch_outputs  136.9     0       dispatch_req_flit[104]
   axi_inputs        28.7      0       u_spill.read_hold_data[123]$_DFF_P_/D
   axi_outputs       34.5      0       axi_wdata[111]

The skew over the hierarchy now ends at logic registers: the first is a
register of ``u_port4`` at 361.6 ps and the last an SRAM of ``u_port6``
at 440.4 ps (revision A). Every spare flop lies inside that span.

The port skew at SS rose to within 1 ps of its 50 ps limit. The top's
mean arrival at SS moved from 374.4 to 390.1 ps and the farthest port
register, ``port_ring_size[49]``, lies 49.1 ps after it. The spare clock
step touches no port register; the change comes with the new tree that
the moved spine clusters gave. It passes, with the margin listed as open
in the README.

The power rows of the two 1 GHz tops in ``runs/signoff.csv`` could not
come from these runs, because a top counts its partitions' power only
from their whole runs on the same GDS, and the partitions' GDS is written
anew, with a new date, by every build. Those runs read the tops' own part
alone (12.525 and 13.045 mW, against 12.44 mW on the first layout of
revision A). The rows were first kept from the first layouts and then
written by runs of ``--only levels,power`` in the release run's build
(275.12 and 275.64 mW, ``runs/README.rst``, section 2). The release run
built the same top DEFs byte for byte (SHA-256 ``79e2ddb2b4e5`` and
``ece9252e9243``).
