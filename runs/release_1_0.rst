Release 1.0 run
===============

1. Run
------

Release 1.0 was made by ``make release`` on a clean checkout of commit
d712189, with ``build/`` empty. The run started at 00:31 UTC and ended
with exit status 0 after 4,078 s (68 minutes), with the layout tool on 4
threads. It rebuilt both levels of revision A from synthesis to GDS, built
revision B of both levels as ECOs on those databases, ran the four whole
sign-offs with ``--release``, the project's own checks on both revisions
and ``make handoff``. The testbench at this commit gives each model its own
generator and prints a digest of every run, so this is the first whole
sign-off with that bench.

2. Sign-off verdicts
--------------------

The last line of each sign-off run is given below.

.. code-block:: text

   SIGNOFF PASS mbm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mbm_port_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbm_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

Under the release bars no item may stand open, and ``signoff/pending`` is
empty. The goals on the outline passed at both levels (12,515 um2 against
12,520 and 160,945 um2 against 160,950), and the record check found
every main figure within 2% of ``runs/signoff.csv``.

3. Project checks
-----------------

The project's checks gave the lines below on revision A, and the same
lines on revision B, where ``port-revb-compare`` runs first.

.. code-block:: text

   PASS scan-check trace: mbm_port, 4 chains, longest 1281
   PASS scan-check trace: mbm_top, 37 chains, longest 1538
   PASS xprop-check mbm_port
   PASS xprop-check mbm_top
   PASS replay-check random, seeds 3 11
   hier-timing: PASS
   hier-clock: PASS
   vt: PASS
   utilization: PASS
   channels: PASS
   ir: PASS
   PASS port-revb-compare: the DEF of revision B equals that of revision A

``make handoff`` gathered 18 files for each partition and 19 for each top
(revisions A and B), each folder with the verdict PASS of its sign-off.

4. Figures against the previous run
-----------------------------------

The final DEFs of all four layouts are byte for byte those of the previous
whole run on a clean checkout (commit d5049c6), and every slack, skew,
cell count and area is unchanged. The figures that moved are listed below. They follow from
the new bench, whose workload run draws other traffic and so gives other
switching activity.

====================================  ==================  ==================
Figure                                d5049c6             d712189 (release)
====================================  ==================  ==================
Partition power                       29.5 mW             29.6 mW
Whole power, revision A               246.7 mW            247.7 mW
Whole power, revision B               247.4 mW            248.4 mW
Top static IR drop, VDD and VSS       1.149%, 1.173%      1.154%, 1.178%
Top mutants caught, all of 30         27                  27
====================================  ==================  ==================

The README gave the revision B dispatch outputs as +97.0 ps, which is the
flow's timing at the end of the ECO. The ``mbm_top_revb`` sign-off reads
them at +132.6 ps (``dispatch_req_flit[8]``, ``func`` at SS), and the
README now gives that figure.

5. Not checked
--------------

The DRC deck ran on the same drawn share of windows as in every earlier
run, and LVS traced metal and vias only, because the kit has no LVS
deck. ``make depth-check`` and ``make model`` are not part of the
release run. The depth check was run separately on the same commit and
gave 2.000 flits per cycle at depths 2 and 6.
