Release 1.2 run
===============

1. Runs
-------

Release 1.2 was made by ``make release`` on a clean checkout of commit
0808cb7, with ``build/`` empty. The run started at 19:11 UTC and ended
with exit status 0 after 4,843 s (81 minutes), with the layout tool on
4 threads, while the landing checks and the ECO trials ran beside it on
the same machine. It rebuilt both levels of revision A from synthesis to
GDS with the spare clusters, built revision B of both levels as ECOs on
those databases, ran the four whole sign-offs with ``--release``, the
project's own checks on both revisions, the spare report of all four
levels and ``make handoff``. The tag ``v1.2`` marks commit 0808cb7.

The final DEF of each level equals, byte for byte, the one that the
recorded sign-offs of ``runs/signoff.csv`` were run on, in the
development checkout from the same flow:

============  ================
Level         DEF SHA-256
============  ================
mbm_port      0f68cf9fd6ea
mbm_top       06be9fe36f62
mbm_port_revb 0f68cf9fd6ea
mbm_top_revb  30ec39bf184e
============  ================

The landing checks (``.ci/run``) passed on a clean checkout of the same
commit with an empty ``HOME`` in 710 s.

2. Sign-off verdicts
--------------------

The last line of each sign-off run is given below.

.. code-block:: text

   SIGNOFF PASS mbm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mbm_port_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbm_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

Under the release bars no item may stand open, and ``tb/pending`` is
empty. The record check found every main figure within 2% of
``runs/signoff.csv``. Excerpts are in ``signoff/reports/``.

3. Project checks
-----------------

The project's checks gave the lines below on revision A, and the same
lines on revision B, where ``port-revb-compare`` runs first.

.. code-block:: text

   PASS scan-check trace: mbm_port, 4 chains, longest 1286
   PASS scan-check trace: mbm_top, 37 chains, longest 1564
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
   PASS spare-check mbm_port: 10 clusters, 200 cells, reach 25.93 um (limit 30), worst slack in reach -0.9 ps
   PASS spare-check mbm_top: 56 clusters, 1108 cells, reach 33.32 um (limit 40), worst slack in reach 38.9 ps
   PASS spare-check mbm_port_revb: 10 clusters, 200 cells, reach 25.93 um (limit 30), worst slack in reach -0.9 ps
   PASS spare-check mbm_top_revb: 56 clusters, 1108 cells, reach 33.32 um (limit 40), worst slack in reach 44.9 ps

The slack within reach is the router's timer on the sign-off
parasitics, an estimate that reads the partition's output budgets
differently from the sign-off command (README, section 3).
``make spare-drop-test``, run in the development checkout on the same
partition layout, reported the partition without cluster ``c03`` at a
reach of 55.65 um and passed.

4. Hand-off
-----------

``make handoff`` gathered 19 files for each partition and 20 for each top
(revisions A and B), each folder with the verdict PASS of its sign-off
and with the spare list of its level (``<level>_spares.tsv``: instance,
master, cluster, position and clock of every spare). The spare lists of
the two revisions are equal at both levels, because neither ECO uses or
moves a spare.
