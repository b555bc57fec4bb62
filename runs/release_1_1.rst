Release 1.1 run
===============

1. Runs
-------

Release 1.1 was made by ``make release`` on a clean checkout of commit
602f270, with ``build/`` empty. The run started at 07:53 UTC and ended
with exit status 0 after 3,601 s (60 minutes), with the layout tool on
4 threads. It rebuilt both levels of revision A from synthesis to GDS,
built revision B of both levels as ECOs on those databases, ran the four
whole sign-offs with ``--release``, the project's own checks on both
revisions and ``make handoff``.

A first run of ``make release`` on a clean checkout of commit 8fca8d1
gave SIGNOFF PASS for ``mbm_port`` and failed ``mbm_top`` on the record
check alone:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
         fail setup_slack_ns: 0.053449, recorded as 0.025614 (within 0.0222)
   SIGNOFF FAIL mbm_top (not signed off): 29 passed; failed: record; ...

The recorded figures came from a development build whose placement
repair still used the earlier input margin, because the synthesis stage,
which writes the constraints that placement starts from, did not count
the layout settings among its inputs (``runs/mbm_top_area.rst``, section
4). The stamp was mended, both tops were signed off again with
``--record`` on that run's clean layouts, and the run was stopped before
its revision B sign-off. This run starts from the mended commit.

2. Sign-off verdicts
--------------------

The last line of each sign-off run is given below.

.. code-block:: text

   SIGNOFF PASS mbm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mbm_port_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbm_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

Under the release bars no item may stand open, and ``tb/pending`` is
empty. The outline goals passed at both levels (12,515 um2 against
12,520 and 144,958 um2 against 145,000), and the record check found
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

4. Figures against release 1.0
------------------------------

The partition's final DEF is byte for byte that of release 1.0, and its
figures are unchanged. The top's figures are compared in the README
(section 1); the ones that the top's sign-offs report are below.

==========================================  ==================  ==================
Figure                                      Release 1.0         Release 1.1
==========================================  ==================  ==================
Top die area                                160,945 um2         144,958 um2
Top setup at SS, hold at FF (A)             +55.5, +1.1 ps      +53.4, +10.0 ps
Top setup at SS, hold at FF (B)             +55.2, +1.7 ps      +18.7, +9.9 ps
Flat setup at SS, hold at FF (A)            +46.9, +0.7 ps      +60.8, +9.9 ps
Flat setup at SS, hold at FF (B)            +4.2, +1.6 ps       +43.2, +9.9 ps
Top cell area (A)                           5,099 um2           5,037 um2
Top wire length (A / B)                     867,254 / 953,055   840,873 / 903,255
Power, whole design (A / B)                 247.7 / 248.4 mW    247.9 / 248.4 mW
Top static IR drop, VDD and VSS             1.154%, 1.178%      1.154%, 1.179%
Skew, insertion over the hierarchy (A)      79.5, 471.8 ps      77.1, 452.0 ps
Revision B added or moved, top              1.62%               1.14%
==========================================  ==================  ==================

The top's drop peaks at the partitions' supply pins (``u_port7`` on VDD,
``u_port1`` on VSS), where the M9 and M8 grid of release 1.0 is unchanged,
so the spine's new grid leaves it where it was. ``make handoff`` gathered
19 files for each partition and 20 for each top (revisions A and B), each
folder with the verdict PASS of its sign-off. The final DEFs of this run
equal those of the first run on 8fca8d1. The tag ``v1.1`` marks commit
602f270.
