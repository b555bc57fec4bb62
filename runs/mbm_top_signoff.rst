Top level sign-off
==================

1. Runs
-------

The top was taken to GDS with ``make port-final top-final`` from a new
build folder, and its whole sign-off was run with
``signoff run signoff/mbm_top.toml``. The partition views and GDS came
from the same build, whose partition sign-off gave ``SIGNOFF PASS
mbm_port`` with the figures of ``runs/signoff.csv``.

The table compares the two whole runs. Setup is at SS and hold at FF, as
the sign-off command reports them.

===  ===================================  =======  ========  =======  ====================
Run  Layout                               Verdict  Setup ps  Hold ps  Failed checks
===  ===================================  =======  ========  =======  ====================
1    Flow of commit 8cba00c               FAIL     +18.4     +9.7     structure, crossings,
                                                                      drc, record; mutants
                                                                      open
2    Flow of commit ccb0042               PASS     +55.5     +1.1     none
===  ===================================  =======  ========  =======  ====================

Run 1 took 33 minutes and run 2 took 32, most of it in the DRC deck.

2. Structure and crossings
--------------------------

Run 1 reported the fixed AXI fields as constant outputs, and every
crossing of the APB bridge and of the reset synchronizers as unlisted::

    fail constant_output: 59 constant outputs not listed under [[allow]]
    fail unlisted/func: 2017 crossings with no [[crossing]] entry

The 59 outputs are the ID, length, size, burst, strobe and last fields
and the four low address bits of both AXI channels, which the spill
engine holds fixed for its aligned single-beat transfers. They are now
allowed with that reason. The crossings are listed in
``signoff/mbm_top.toml`` by scheme: the two reset synchronizers (the
core reset through its root stage as a third stage), the root stage of
the APB reset, the reset levels and the request and acknowledge toggles
synchronized into the other domain, and the bridge's request and
response words, which are held while the toggles pass and are qualified
by them. Both checks passed on the layout of run 1 with
``--only structure,crossings`` before run 2.

3. DRC
------

Run 1 failed two rules that stock blocks do not break, all in the spine's
power grid::

    fail rule/M7.W.2: 4814 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 104700 of 'Min. spacing between V6 : 45nm'

The spine's M1 and M2 rails reach the 1.6 um M9 straps through via stacks.
The grid tool filled the whole crossing with cuts, so each stack had a
1.55 um M7 pad and V6 cuts 34 nm apart (``via6_7_1600_54_1_24_66_66``, one
row of 24 cuts). The connection now takes at most eight columns at a
78 nm pitch, which gives a 0.58 um pad and 46 nm between cuts. Both rules
passed in run 2. The top's IR drop stayed at 1.149% on VDD and 1.173% on
VSS, whose worst points lie at partition supply pins.

4. Mutants
----------

Run 1 still found the mutant baseline failing on the random run with
seed 5. The cause lay in the reference model (``runs/mbm_top_mutants.rst``),
and run 2 passed with 27 of 30 and 19 of 20.

5. Clock and timing
-------------------

Between the runs the partition clock pins were balanced after the tree
(``flow/mbm_top/post_cts.tcl``), because the hierarchy skew of run 1 was
100.3 ps (``runs/hierarchy_checks.rst``). The pins of ports 0, 3, 4 and 7
each got two LVT buffers and those of ports 2 and 6 one, which brought all
eight to 235 to 249 ps at SS in the flow's estimate. Setup improved to
+55.5 ps, because the paths from the top into the partitions, the
tightest in both runs (``u_crossbar.outcome_valid[3]`` into
``u_port3/outcome_valid``), gained the later capture. Hold at FF fell to
+1.1 ps on a scan path between two neighbouring write-track registers of
the spill engine (``g_write_track[0].track_flit[24]`` to the scan input
of ``g_write_track[1].track_flit[24]``), which is met without margin. Run 2's global route ended with 1,349 tracks
above the adjusted capacity and none above the real tracks, and the router
left no violation.

6. Not checked
--------------

The partitions are timed by their Liberty views at this level. Flat timing
and the skew over all registers of the hierarchy are the project's own
checks (``runs/hierarchy_checks.rst``). The DRC deck ran on 335 of the
die's 1,675 windows, which the command draws, and LVS traced the metal
and vias to the pins without extracting devices, since the kit has no LVS
deck. The SRAM figures rest on a typical-only model and are estimates.
