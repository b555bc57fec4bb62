Release 1.3 run
===============

1. Runs
-------

Release 1.3 was made by ``make release`` on a clean checkout of commit
d379bd6, with ``build/`` empty. The run started at 01:53 UTC and ended
with exit status 0 after 7,181 s (120 minutes), with the layout tool and
each sign-off run on 4 threads, while other checks ran beside it on the
same machine. It rebuilt the release 1.2 layouts of both levels and
revisions from the base snapshot, checked them against the release 1.2
hashes, applied the metal patches of ``eco/credit_overrun/``, synthesized
the 1.3 RTL as the reference of the equivalence check, ran the four whole
sign-offs with ``--release`` (the two partitions side by side, then the
two tops), the two second judgments of revision B, the project's own
checks on both revisions, the spare report of all four levels and ``make
handoff``. The tag ``v1.3`` marks commit d379bd6.

The base checks printed the lines below, so the base layouts equal those
of release 1.2 by full SHA-256 (``base/release_1_2.sha256``).

.. code-block:: text

   BASE PASS mbm_port/results/1_2_yosys.v
   BASE PASS mbm_top/results/1_2_yosys.v
   BASE PASS mbm_port/results/6_final.def
   BASE PASS mbm_port_revb/results/6_final.def
   BASE PASS mbm_top/results/6_final.def
   BASE PASS mbm_top_revb/results/6_final.def

The patched DEF of each level equals, byte for byte, the one that the
development checkout built with the same commit's flow and on which the
figures of ``runs/credit_overrun_1_3.rst`` were read:

==============  ================
Level           DEF SHA-256
==============  ================
mbm_port        d1954745dab6
mbm_port_revb   d1954745dab6
mbm_top         8c510e4c0983
mbm_top_revb    51dd651c5807
==============  ================

2. Sign-off verdicts
--------------------

The last line of each sign-off run is given below.

.. code-block:: text

   SIGNOFF PASS mbm_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbm_port_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbm_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mbm_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       4 of 4 items passed (mbm_port_revb_against_a)
   PASS  frozen       4 of 4 items passed (mbm_top_revb_against_a)

Under the release bars no item may stand open, and ``tb/pending`` is
empty. Each level's frozen check against its own release 1.2 DEF found
no change in the base layers, pins, outline, ports, clock tree, M8 and
M9, with ``nets_rerouted`` 9 at each partition and 35 at each top (the
stage counts 43 at the top, of which 8 are old nets left without pins).
The record check found every main figure within 2% of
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
   PASS spare-check mbm_port: 10 clusters (10 serving), 200 cells (4 used), reach 25.93 um (limit 30), worst slack in reach 1.5 ps
   PASS spare-check mbm_top: 56 clusters (56 serving), 1108 cells (14 used), reach 33.32 um (limit 40), worst slack in reach 40.9 ps
   PASS spare-check mbm_port_revb: 10 clusters (10 serving), 200 cells (4 used), reach 25.93 um (limit 30), worst slack in reach 1.5 ps
   PASS spare-check mbm_top_revb: 56 clusters (56 serving), 1108 cells (14 used), reach 33.32 um (limit 40), worst slack in reach 42.0 ps

Flat timing with the patched partitions under the patched top read
+40.9 ps of setup at SS and +10.8 ps of hold at FF in revision A, and
+45.9 ps and +10.9 ps in revision B. The clock over the hierarchy read
69.7 ps of skew and 453.2 ps of insertion at SS in revision A, and
69.8 ps and 453.4 ps in revision B. The spare report's slack within reach
is the router's timer on the sign-off parasitics, an estimate; in the
partition it is the ``spare_out[0]`` budget path (README, section 3).

4. Hand-off
-----------

``make handoff`` gathered 19 files for each partition and 20 for each top
(revisions A and B), each folder with the verdict PASS of its sign-off
and with the spare list of its level. Each spare list now marks every
spare as ``used`` or ``unused`` and names the change that took it
(``credit_overrun``): 4 in the partition and 14 at the top. The spare
lists of the two revisions are equal at both levels.

5. Not run
----------

``make eco-reject-check``, ``make eco-trial-spare-output``, ``make
eco-slack-credit-overrun`` and ``make eco-estimate-credit-overrun`` are
not part of ``make release``; they were run in the development checkout
(``runs/metal_eco_trials.rst``, ``runs/credit_overrun_1_3.rst``,
``runs/credit_overrun_timing.rst``). The landing checks were run on a
clean checkout of the final main after this record was written.
