.. ------------------------------------------------------------------
.. bank_wait_proof.rst : demand read wait proof of the queue store
.. ------------------------------------------------------------------

Bank Wait Proof
===============

1. Property
-----------

The bank scheduler of ``mbm_queue_store`` (specification, section 2.1) was
checked with SymbiYosys on the store alone, at the sizes of ``mbm_pkg``.
The wrapper ``formal/bank_wait.sv`` counts, for each network, the cycles in
which it asks for a demand read. A network asks while ``read_demand`` is
high and the store's own candidate ``want`` is set, which needs unread
entries and no drop or rewind of that network in the cycle. The count
restarts when the read is issued or the network stops asking. The
assertion is that every demand read is issued at the latest in its 8th
cycle of asking.

The assertion was proved unbounded. No smaller limit holds, because the
proof fails at 7 and a cover reaches the 8th cycle of asking for each of
the three networks. The specification's figure of 12 cycles therefore holds
with 4 cycles to spare. The traces follow the hand count below.

* Ingress writes can hold the bank for three cycles, one for each write
  pointer that stands on it. Every further write to the bank needs a write
  to the other bank first, and that cycle leaves the bank to a read.
* In each free cycle the bank goes to a demand read. Each other network can
  win it once, because it then goes behind the waiting network on that
  bank, so the waiting read gets the third free cycle at the latest.
* At most 3 + 2 = 5 writes and 2 reads therefore come first, and the read
  is issued in cycle 8.

``make formal-store`` runs both tasks of ``formal/bank_wait.sby`` in
``build/formal/`` and fails unless both pass.

2. Assumptions
--------------

Only the assumptions below constrain the store's inputs. Each was removed
once and the proof then failed, as the last column gives.

==============================  ===========================================  ==============================
Assumption                      Source                                       Proof without it
==============================  ===========================================  ==============================
``rst`` in the first cycle      The store's registers have no initial        Not run
                                value
No write of network code 3      ``mbm_ingress`` accepts a flit only against  Fails in 34 steps, as writes
                                a credit count, and code 3 has none          of code 3 take bank 0 and
                                                                             move no pointer
A bypass of network n only      ``mbm_port`` forms the bypass offer from     Fails in 22 steps, as a
with the write of network n     ``rx_accept``, ``rx_net`` and                bypass moves the read pointer
while ``store_idle[n]``         ``store_idle``, and ``mbm_lookahead`` gates  of a network with unread
                                it further                                   entries to the other bank
==============================  ===========================================  ==============================

``read_demand``, ``read_spare``, ``take``, ``commit_req``, ``rewind_req``,
``scan_en``, ``test_mode`` and the write's network are otherwise free, and
``rst`` may rise again at any time. The proof thus holds for any look-ahead
behaviour, at every depth from 2 to 6.

The cover task adds the rules of the look-ahead and backoff outputs
(parameter ``PORT_RULES``), so that its traces are ones the port can
produce. Demand and spare reads never ask together, ``take`` needs
``land_hit``, a rewind clears every request read, take and bypass, and a
commit needs a request that has left the look-ahead. The proof does not
use these rules.

3. Abstraction
--------------

The SRAM macro is replaced by a module whose read data is undriven, which
the proof takes as a free value in every cycle. The clock gate cell passes
the clock through. The write-data and read-data registers and the macro
contents feed no control register of the store, so these stand-ins widen
nothing that the property reads. The flit data is not checked. After the
data registers are removed the model has 131 state bits and 396 free input
bits. The wrapper reads ``want`` and ``issued`` (and, for the cover task,
``commit_ptr_q`` and ``land_ptr_q``) inside the store, so a rename there
stops the job at elaboration.

4. Runs
-------

The runs below used SBY v0.68 with Yosys 0.69 (``read_slang``), ABC 1.01
and Yices 2.7.0. A step is one clock cycle, and step 0 is the reset cycle.
Times are wall times of one job. PDR traces are not the shortest, so the
bounded runs give the shortest trace of each failure.

===========  ======  ========================  ================================  ==========  ========
Store        Limit   Task and engine           Result                            Trace       Time (s)
===========  ======  ========================  ================================  ==========  ========
Current      8       prove, ``abc pdr``        Proved at frame 12                --          3.5
Current      8       cover, ``smtbmc yices``   8th cycle reached for every       11 to 13    1.9
                                               network                           steps
Current      7       prove, ``abc pdr``        Fails                             27 steps    5.5
Current      7       BMC, depth 20             Fails                             11 steps    1.2
Current      8       prove, k-induction        Undecided, induction step fails   --          5.7
                     (``smtbmc``, depth 24)
Current      8       BMC, depth 40             No failure                        --          28.5
Tag v1.4     8       prove, ``abc pdr``        Fails                             20 steps    1.5
Tag v1.4     8       cover, ``smtbmc yices``   Request cover not reached         --          1.5
Tag v1.4     12      BMC, port rules, no       Fails                             15 steps    1.4
                     rewind or commit
Tag v1.4     31      BMC, depth 40             Fails                             34 steps    5.0
===========  ======  ========================  ================================  ==========  ========

``make formal-store`` took 4.9 s of wall time for both tasks on the current
store and ended as below.

.. code-block:: text

   [build/formal/bank_wait_reach] DONE (PASS, rc=0)
   [build/formal/bank_wait_prove] engine_0: Property proved.  Time =     3.94 sec
   [build/formal/bank_wait_prove] DONE (PASS, rc=0)

K-induction at depth 24 fails on states that reset cannot reach, so the
job uses PDR, which needs no strengthening invariant.

5. Release 1.4 Store
--------------------

The store of tag v1.4, which is also that of release 1.3, gives reads a
fixed order of requests, forwards, then replies. The same target, with
``FORMAL_STORE`` naming that store, fails both tasks in 1.4 s.

.. code-block:: text

   [bank_wait_prove] summary:   failed assertion bank_wait._witness_.check_1005 at bank_wait.sv:143.9-143.45 step 19
   [bank_wait_prove] DONE (FAIL, rc=2)
   [bank_wait_reach] summary:   bank_wait._witness_.check_1059 at bank_wait.sv:151.7-151.81
   [bank_wait_reach] DONE (FAIL, rc=2)

In the PDR trace of 20 steps the forward network asks for bank 0 from step
11. From step 11 to step 18 bank 0 goes to an ingress write or to a request
read in every cycle, so the forward read is issued only in step 19, its 9th
cycle of asking. The request cover fails because a request read never loses
its bank to another read.

A bounded run at the specification's 12 cycles, with the port rules and no
rewind or commit, gives a plainer trace of 15 steps. The reply network asks
for bank 0 from step 2 to step 14 and is never issued. Bank 0 goes in turn
to an ingress write and to a read of the request stream, which reads one
flit a cycle from alternate banks, and once to a forward read. At a limit
of 31 cycles, the largest that the wrapper's counter holds, the reply read
asks from step 2 and is still not issued at step 33, in a trace with free
rewinds and commits. This agrees with the
waits of about 1,500 cycles that the store, reset and credit mends record
gives for that store.

6. Not Covered
--------------

* The count restarts when a read stops asking, for example when its network
  stops popping and its look-ahead fills to its depth, so a read that
  changes between demand and spare is bounded only in each demand stretch.
* Spare reads have no bound. They lose to every demand read by design.
* The wait at a queue head, which adds look-ahead and pipeline cycles to
  the bank wait, is the testbench's figure and is not proved here.
* Region overflow is not assumed away, so the proof also covers writes that
  the link credits would refuse.
* The flit data, the SRAM contents and the clock gates are outside the
  model, as section 3 gives.
