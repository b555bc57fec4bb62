Release 1.4 Run
===============

1. Run
------

Release 1.4 is commit ab6f36b, tagged ``v1.4``. ``make release`` ran on a
clean checkout of it with ``build/`` empty, from 14:03 UTC, and ended
after 9,884 s (164 minutes) with exit status 0. The two grades ran side
by side, the layout tool and each sign-off run on 4 threads, and the tops
of the two grades took turns: the 1 GHz tops first, then the 900 MHz
tops. The first run, on b5b7841, failed and is kept in section 7.

The 900 MHz grade rebuilt the release 1.2 base layouts from ``base/``,
applied the release 1.3 metal patches and compared both with their
committed hashes:

.. code-block:: text

   BASE PASS mbm_port/results/1_2_yosys.v
   BASE PASS mbm_top/results/1_2_yosys.v
   BASE PASS mbm_port/results/6_final.def
   BASE PASS mbm_top/results/6_final.def
   BASE PASS mbm_port_revb/results/6_final.def
   BASE PASS mbm_top_revb/results/6_final.def
   PATCHED PASS mbm_port/results/6_final.def
   PATCHED PASS mbm_port_revb/results/6_final.def
   PATCHED PASS mbm_top/results/6_final.def
   PATCHED PASS mbm_top_revb/results/6_final.def

The 1 GHz grade built its layouts again from synthesis. Its routed DEFs
equal those of the development checkout that ``runs/signoff.csv`` was
recorded from: ``mbm_top_1ghz`` ``79e2ddb2b4e5``, ``mbm_top_1ghz_revb``
``ece9252e9243`` and ``mbm_port_1ghz`` ``391e38279858`` (SHA-256).

2. Sign-off verdicts
--------------------

The last line of each sign-off run (excerpts in ``signoff/reports/``):

.. code-block:: text

   SIGNOFF PASS mbm_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbm_port_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbm_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mbm_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN mbm_port_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN mbm_port_1ghz_revb (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN mbm_top_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels
   SIGNOFF OPEN mbm_top_1ghz_revb (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels

The 900 MHz runs were under the release bars. The second judgments of
revision B (``mbm_port_revb_against_a``, ``mbm_top_revb_against_a``)
passed their frozen checks. Every open item of the 1 GHz levels is a
run of the locked testbench that fails at 1.000 ns (README, section 4),
and the tops' ``levels`` item, which needs the partitions' runs to
pass. The record check passed at all eight levels. Setup at SS and hold
at FF of the 1 GHz levels: partition +48.4 and +19.4 ps, top A +30.4 and
+8.4 ps, top B +20.0 and +8.4 ps. Port skew of ``clk`` at SS and FF: A
49.1 and 38.9 ps, B 49.7 and 39.4 ps, against 50 ps.

3. Project checks
-----------------

On both grades and both revisions the scan, reset and replay checks,
flat timing, the clock over the hierarchy, the Vt share, utilization,
channels, the IR split and the spare report passed. The 1 GHz grade:

.. code-block:: text

   Skew over the hierarchy, clk, SS       78.9 ps (A), 81.4 ps (B)     limit 100 ps
   Insertion over the hierarchy, SS       471.8 ps (A), 474.4 ps (B)   limit 595 ps
   Flat setup at SS, hold at FF           +30.4, +8.4 ps (A); +27.8, +8.4 ps (B)
   SLVT share, partition, top, chip       7.81%, 10.52% (10.39% B), 8.26% (8.24% B)
   Static IR, partition + top             VDD 0.258% + 1.278%, VSS 0.259% + 1.305%
   PASS spare-check mbm_top: 56 clusters (56 serving), 1108 cells (0 used), reach 32.43 um (limit 40), worst slack in reach 30.4 ps
   PASS spare-check mbm_top_revb: 56 clusters (56 serving), 1108 cells (0 used), reach 32.43 um (limit 40), worst slack in reach 20.0 ps

Revision B of the 1 GHz top added 485 cells, resized 45 and moved 13,
1.12% of its cells, by its flow's count; the sign-off's frozen check of
``mbm_top_1ghz_revb`` passed.

4. Hand-off
-----------

.. code-block:: text

   handoff build/handoff/reva/mbm_port: 19 files, sign-off verdict PASS
   handoff build/handoff/reva/mbm_top: 20 files, sign-off verdict PASS
   handoff build/handoff/revb/mbm_port: 19 files, sign-off verdict PASS
   handoff build/handoff/revb/mbm_top: 20 files, sign-off verdict PASS
   handoff build/handoff_1ghz/reva/mbm_port: 19 files, sign-off verdict OPEN
   handoff build/handoff_1ghz/reva/mbm_top: 20 files, sign-off verdict OPEN
   handoff build/handoff_1ghz/revb/mbm_port: 19 files, sign-off verdict OPEN
   handoff build/handoff_1ghz/revb/mbm_top: 20 files, sign-off verdict OPEN

5. Release bars by grade
------------------------

.. code-block:: text

   grade 900 MHz: release bars
   grade 1 GHz: not signed off (pending rows mbm_port_1ghz*:bench mbm_port_1ghz*:coverage
     mbm_port_1ghz*:mutants mbm_port_1ghz*:gatesim mbm_top_1ghz*:bench mbm_top_1ghz*:coverage
     mbm_top_1ghz*:mutants mbm_top_1ghz*:gatesim)

The demonstration with a 900 MHz fault planted was made in the first
run's session (section 7.5) and not repeated.

6. After the run
----------------

The power rows of the two 1 GHz tops in ``runs/signoff.csv`` were then
written by ``signoff run ... --record --only levels,power`` in copies of
the release checkout on the release build, since the rows recorded before
the run counted the partitions' power from an earlier GDS (275.12 and
275.64 mW, the release run's own figures). The landing checks passed on
a clean clone of b8037a6 with an empty HOME; the later commits change
documents, records, the sign-off excerpts and the trial patch only.

7. First Run, b5b7841
---------------------

7.1 Runs
~~~~~~~~

Release 1.4 was made by ``make release`` on a clean checkout of commit
b5b7841, with ``build/`` empty. The run started at 07:44 UTC and ended
after 7,242 s (121 minutes) with exit status 2. The two grades ran side by side, each in its own order, with
the layout tool and each sign-off run on 4 threads. Because of the two faults
of section 2, ``v1.4`` was not tagged.

The 900 MHz grade rebuilt the release 1.2 base layouts from ``base/``,
applied the release 1.3 metal patches and compared both with their
committed hashes:

.. code-block:: text

   BASE PASS mbm_port/results/1_2_yosys.v
   BASE PASS mbm_top/results/1_2_yosys.v
   BASE PASS mbm_port/results/6_final.def
   BASE PASS mbm_top/results/6_final.def
   BASE PASS mbm_port_revb/results/6_final.def
   BASE PASS mbm_top_revb/results/6_final.def
   PATCHED PASS mbm_port/results/6_final.def
   PATCHED PASS mbm_port_revb/results/6_final.def
   PATCHED PASS mbm_top/results/6_final.def
   PATCHED PASS mbm_top_revb/results/6_final.def

The patched DEF hashes (``eco/credit_overrun/release_1_3.sha256``) were
taken from a ``make release`` of ``v1.3`` on a clean checkout, whose
12-digit prefixes are those of ``runs/release_1_3.rst``.

7.2 Sign-off verdicts
~~~~~~~~~~~~~~~~~~~~~

The last line of each sign-off run is given below.

.. code-block:: text

   SIGNOFF PASS mbm_port: 30 passed
   SIGNOFF PASS mbm_port_revb: 30 passed
   SIGNOFF FAIL mbm_top (not signed off): 30 passed; failed: routing
   SIGNOFF PASS mbm_top_revb: 31 passed
   SIGNOFF OPEN mbm_port_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN mbm_port_1ghz_revb (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF FAIL mbm_top_1ghz (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim, levels
   SIGNOFF FAIL mbm_top_1ghz_revb (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim, levels

The ``mbm_top`` routing check failed because the kernel killed one of its
openroad sessions for lack of memory while the four top sign-offs of both
grades ran at once:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 388 s
         error rules: openroad exited with -9
   Out of memory: Killed process 3510 (openroad.bin) ... anon-rss:7983496kB

The tops of the two grades now take turns (``signoff_tops`` in the
Makefile), as the tops of one grade did in earlier releases. ``mbm_top``
was started again alone in the same build with ``--release``; its verdict
had not come when this record was written. The 1 GHz tops failed the
record check on four figures that ``runs/signoff.csv`` lacks:

.. code-block:: text

   fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

Every other item of the 1 GHz tops passed or stood open on its pending
row, setup and hold included (+27.8 ps and +5.6 ps at A, +9.4 ps and
+5.6 ps at B).

7.3 Project checks
~~~~~~~~~~~~~~~~~~

The 900 MHz project checks ran as in release 1.3. On the 1 GHz grade the
scan, reset and replay checks, flat timing, the Vt share, utilization,
channels and the IR split passed on both revisions, and the clock over
the hierarchy failed its 100 ps skew limit (104.1 and 105.2 ps), which
``tb/pending`` lists, so ``checks-1ghz`` stood open.

7.4 Hand-off
~~~~~~~~~~~~

Both hand-offs were gathered, each folder with its verdict:

.. code-block:: text

   handoff build/handoff/reva/mbm_port: 19 files, sign-off verdict PASS
   handoff build/handoff/reva/mbm_top: 20 files, sign-off verdict FAIL
   handoff build/handoff/revb/mbm_port: 19 files, sign-off verdict PASS
   handoff build/handoff/revb/mbm_top: 20 files, sign-off verdict PASS
   handoff build/handoff_1ghz/reva/mbm_port: 19 files, sign-off verdict OPEN
   handoff build/handoff_1ghz/reva/mbm_top: 20 files, sign-off verdict FAIL
   handoff build/handoff_1ghz/revb/mbm_port: 19 files, sign-off verdict OPEN
   handoff build/handoff_1ghz/revb/mbm_top: 20 files, sign-off verdict FAIL

7.5 Release bars by grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1 GHz grade has rows in ``tb/pending`` on its levels and on its own
checks, so ``make release`` ran it without the release bars, reported it
as not signed off and gathered its hand-off, while the 900 MHz grade ran
under the bars. This release is therefore also the demonstration with
pending rows on ``mbm_top_1ghz``:

.. code-block:: text

   grade 900 MHz: release bars
   grade 1 GHz: not signed off (pending rows mbm_port_1ghz*:bench ... spare-check-1ghz)

A 900 MHz fault was planted in a scratch checkout and not committed:
``STATUS[7]`` never set (``rtl/mbm_apb_regs.sv``, the credit-drop term of
``status_set`` replaced by 0). ``signoff run signoff/mbm_port.toml --only
bench`` then read

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 32 s
         fail run/test=registers: BENCH FAIL APB read of 008: 00000004, expected 00000084 (mask ffffffff)
   SIGNOFF FAIL mbm_port (not signed off): 0 passed; failed: bench

and exited 1, both with the project's ``tb/pending`` and with the locked
list's single row ``*`` in its place. A row ``*:*`` did not cover it
either; rows that name the check, such as ``*:bench`` or
``mbm_port:bench``, turned the same run into SIGNOFF PARTIAL with exit 0.
So in this version of the sign-off command the locked row covers no
item, and the project's rows (``mbm_port_1ghz*:bench`` and the like) are
what keep the 1 GHz grade open. A run of ``signoff-900`` exits 1 on any
run that exits 1, so ``make signoff`` fails on the planted fault. The
whole ``make signoff`` was not run with the fault planted, for its
length.

7.6 Not run
~~~~~~~~~~~

``make eco-trial-mbm_top_1ghz`` and ``make eco-reject-check`` are not part
of ``make release``; the grade's trial was run in the development
checkout on the trial layout (``runs/grade_1ghz_eco_trial.rst``). The
landing checks passed on a clean clone of b5b7841 with an empty HOME in
998 s.
