Store, Reset and Credit Mends
=============================

1. Faults
---------

Four faults were found at the pins of ``mbm_top`` on the RTL of release
1.4 (which is that of release 1.3), and one in the layout flow. Each was
mended at its cause, and the table below gives the mend and the bench
run that shows it.

====  ====================================  ======================================  ==========================
Item  Seen                                  Mend                                    Bench run
====  ====================================  ======================================  ==========================
1     A full queue region read as empty:    A wrap bit on every store pointer, in   ``full_request_block``,
      a refused head with 192 requests      all three regions                       ``full_forward``
      stored never came back, and a full
      forward region stopped for good
2     A port's forwards waited over 1,400   Per-bank read order bits that put the   ``forward_wait``
      cycles behind its own request         last reader behind the others
      stream
3     Valid, ready and credit outputs       Each listed output is the AND of its    ``reset_edges`` and the
      stayed active for two ``clk`` edges   flop and ``rst_n``, at both levels      reset check of every run
      after ``rst_n`` fell
4     A flit one cycle before its credit    The partner's credit count follows      ``credit_pulse``
      pulse was accepted                    the registered pulse
5     The 1 GHz partition's global-route    The gate needs the router's last        ``make grt-gate-test``
      gate passed a log with no verdict     GRT-9010 line saying "all have free
                                            tracks"
====  ====================================  ======================================  ==========================

On the RTL of release 1.4, ``credit_pulse``, ``reset_edges`` and
``full_request_block`` fail, at look-ahead depths 6 and 2:

.. code-block:: text

   cycle 774: flit presented in state FLIT_BOGUS
   APB read of 008: 00000000, expected 00000084
   cycle 1002: dispatch_req_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready not 0 at clk edge 1 after rst_n fell
   cycle 2197: port 7 presented no request within 257 cycles of the refusal in cycle 1939, backoff 226

``full_forward`` and ``forward_wait`` pass on that RTL. About 6,000
variants of their stimulus at the top's pins gave a longest forward wait
of 7 cycles, so the starvation of item 2, and the full forward region of
item 1 that follows from it, were shown only by a scratch bench of the
store alone: its forwards behind a request stream waited 1,495 to 1,499
cycles (the whole window) before the mend and at most 4 after. On the
mended RTL every bench run passes at depths 6 and 2, at 1.000 ns and with
seeds 2 to 4, with 2.000 flits per cycle and latencies of 5 and 3 cycles.

2. Layout
---------

Items 1 to 4 change logic in both levels, so both speed grades are laid
out again from the RTL, the 900 MHz grade included, which had been
release 1.2's layouts with release 1.3's metal patches. Revision B of
each grade is again an ECO of its revision A. The first layouts met the
problems below, each mended before the layouts that were signed off.

* The 900 MHz partition routed at 56.74%, above its band of 55 to 56%.
  The repair steps of the 1 GHz partition (threshold swaps before
  upsizing, then area recovery path by path) now serve both grades. With
  the store mend it rose again to 56.22%, about 1,000 routed hold
  buffers in all, so its layout now frees the HB delay cells for hold
  repair, as the 1 GHz partition's does. It routes at 54.75%, 0.25 points
  below the band.
* ``rst_n`` to the link outputs was first timed as a clocked spine input,
  which missed by 17.5 ps in the routed 1 GHz partition. It is an
  asynchronous input, bounded to one core period like ``rst_n`` at the
  top. Area recovery then sized the partition's path down to about
  290 ps, and the tops, whose wire from the west ``rst_n`` pin to ports 3
  and 7 takes about 350 ps, missed the east link outputs by up to 46 ps
  (900 MHz) and 172 ps (1 GHz) against the one-period bound less the
  500 ps link budget. The partition now holds the path to 120 ps, pin to
  pin.
* The 900 MHz partition's global route overflowed by one track at the
  router's fifth extra iteration and ended clean, but the gate read that
  iteration's report as a final one. Only the final reports now count.
* The 1 GHz top's first placement left a cell in the 6.3 um channel
  between the middle partitions of the north row, and the spare step
  found no rows for the cluster aimed there. Spare points in a channel
  now go to its nearer end.
* The coverage exclusion of the store's old spare-read branch matched
  nothing in the mended store and failed the partition's coverage check.
  It is removed.
* The partition's check after global placement, which CI runs, failed on
  ``check_setup``'s warning that ``rst_n`` has no input delay. The check
  now lists the inputs without one, which must be ``rst_n`` alone, and it
  was seen to fail and name ``link_tx_credit`` when the constraints left
  that input out.

3. Sign-off
-----------

Each configuration was judged by a whole sign-off run with ``--record``
in the development build, from a copy of the tree taken at commits
a7ccf57 to 002249f, whose RTL, constraints, testbench and sign-off
configurations equal those of 3c075c0, with the build folder shared, so that the runs' figures could be written to
``runs/signoff.csv`` side by side. The copies lie outside the project,
so the ``lock`` check had no locked folder there and read N/A;
``signoff lock`` in the checkout gave LOCK PASS. The release bars were
not applied, because they refuse ``--record``. The partitions ran
first, four at a time on 3 threads, and the tops after them, three at a
time on 3 or 4 threads. The last line of each run is given below.

.. code-block:: text

   SIGNOFF PASS mbm_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mbm_port_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mbm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mbm_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN mbm_port_1ghz (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF OPEN mbm_port_1ghz_revb (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF FAIL mbm_top_1ghz (not signed off): 22 passed; failed: slack; open: bench, coverage, mutants, gatesim, levels; ...
   SIGNOFF FAIL mbm_top_1ghz_revb (not signed off): 23 passed; failed: slack; open: bench, coverage, mutants, gatesim, levels; ...

Revision B of the 1 GHz top misses on the same endpoint by 11.9 ps.

The 1 GHz levels stand open on the testbench's ``registers`` run at
1.000 ns, as in release 1.4 (``tb/pending``). The 1 GHz tops also miss
setup on one endpoint, the arbiter's ``grant_rsp[7]`` to port 7's pin:

.. code-block:: text

   fail setup/func/SS: -0.035702 ns (at least 0), u_arbiter.grant_rsp[7]$_DFF_P_/QN to u_port7/grant_rsp; 1 of 14955 endpoints miss

The main figures of the runs are compared with release 1.4's below
(setup at SS, hold at FF).

==============================  ====================  ====================
Figure                          Release 1.4           Mended RTL
==============================  ====================  ====================
``mbm_port`` setup, hold        +12.5 ps, +16.4 ps    +14.0 ps, +15.1 ps
``mbm_port`` cells, synth.      17,865                17,167
``mbm_port`` utilization        55.65%                54.75%
``mbm_top`` setup, hold (A)     +40.9 ps, +10.8 ps    +11.3 ps, +6.2 ps
``mbm_top`` setup, hold (B)     +42.4 ps, +10.9 ps    +28.4 ps, +6.2 ps
Power, partition, whole (A)     29.7, 248.9 mW        29.6, 248.4 mW
Revision B at the top           468 added, 31 moved   466 added, 26 moved
``mbm_port_1ghz`` setup, hold   +48.4 ps, +19.4 ps    +13.9 ps, +19.1 ps
``mbm_top_1ghz`` setup, hold    +30.4 ps, +8.4 ps     -35.7 ps, +10.1 ps
``mbm_top_1ghz_revb`` setup     +20.0 ps, +8.4 ps     -11.9 ps, +9.8 ps
==============================  ====================  ====================

4. Project checks
-----------------

``make reva-checks``, ``make revb-checks``, ``make spare-check`` and
``make checks-1ghz-reva``, ``make checks-1ghz-revb`` and ``make
spare-check-1ghz`` ran on the same layouts and sign-off runs. The
scan shift through every chain, the reset simulation of the netlists and
the seeded replay passed on every level and revision, as did the SLVT
share, the channels and the IR split. The checks below failed and are listed in
``tb/pending``. The 1 GHz revision B checks were run again once its
sign-off run had ended, since its IR split needs that run's report, and
then passed it:

.. code-block:: text

   FAIL clk: skew 118.2 ps is above 100 ps                  (revision A; 137.4 ps in B)
   FAIL utilization 54.75% is outside 55 to 56%
   FAIL spare-check mbm_port: reach 31.24 um, limit <= 30 um
   FAIL func/SS: setup slack -39.8 ps at 29 endpoints       (1 GHz, flat; -16.0 ps at 9 in B)
   FAIL spare-check mbm_port: reach 32.67 um, limit <= 30 um   (1 GHz)

The hierarchy's latest and first clock arrivals are both at spare flops
of the top (``spare_s16_flop0`` and ``spare_e1_flop1``). The 1 GHz top
moves or delays such flops after routing (specification, section 13), and
the 900 MHz top's flow does not yet take that step. The partition's
utilization fell below its band when the HB delay cells took over its
hold repair, and its spare reach grew from 25.9 to 31.24 um on the new
placement; neither was traced further.

5. Not run
----------

``make release`` on a clean checkout was not run, the hand-off files were
not gathered, and no tag was made. The ECO trial patches and the release
1.3 metal patches name cells of the old layouts and were not run. The
four-state simulator did not run the new bench runs' digests. ``make ci``
passed on a clean clone of 3c075c0 in about 27 minutes.
