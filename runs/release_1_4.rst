Release 1.4 Run
===============

1. Runs
-------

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

2. Sign-off verdicts
--------------------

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

3. Project checks
-----------------

The 900 MHz project checks ran as in release 1.3. On the 1 GHz grade the
scan, reset and replay checks, flat timing, the Vt share, utilization,
channels and the IR split passed on both revisions, and the clock over
the hierarchy failed its 100 ps skew limit (104.1 and 105.2 ps), which
``tb/pending`` lists, so ``checks-1ghz`` stood open.

4. Hand-off
-----------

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

5. Release bars by grade
------------------------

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

6. Not run
----------

``make eco-trial-mbm_top_1ghz`` and ``make eco-reject-check`` are not part
of ``make release``; the grade's trial was run in the development
checkout on the trial layout (``runs/grade_1ghz_eco_trial.rst``). The
landing checks passed on a clean clone of b5b7841 with an empty HOME in
998 s.
