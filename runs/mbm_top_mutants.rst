Top mutant baseline
===================

1. Run
------

``signoff run signoff/mbm_top.toml --only mutants`` simulates the eleven
sign-off runs on the RTL as Yosys reads it before it places any mutant.
The run ``random`` with seed 5 failed there and passed in the bench check
on the RTL::

    error run: with no mutant on, run test=random,seed=5 of mbm_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL cycle 3884: port 2 spill
    write into a full ring of 2

The failure was the same with the registers started at zeros, at all ones
and at random values.

2. Diagnosis
------------

The two forms of the design did not see the same traffic. With ``+trace=-1``
the first flits already differed at cycle 1349: in the bench check port 2
sent serial 1, in the mutant check port 6. The link partners, the engine
model and the memory model draw from the simulator's one random generator
in the order in which it schedules them at each edge, and that order
follows the structure of the design that it compiles. A Yosys form written
without the mutant selection sent the same first flits as the RTL and
parted from it at cycle 1356, where the engine model and the partners
swapped places. No construct was read differently.

Port 2 had a ring of two entries. The trace of the failing run was::

    TRACE 3864 port 2 spill write entry 1 ... serial 2090
    TRACE 3870 port 2 write response entry 1 serial 2090 okay 0
    TRACE 3874 port 2 spill write entry 0 ... serial 2128
    TRACE 3876 port 2 NAK of ... serial 2090
    BENCH FAIL cycle 3884: port 2 spill write into a full ring of 2
    TRACE 3884 port 2 spill write entry 1 ... serial 2156
    TRACE 3895 port 2 refill read entry 0 serial 2128
    TRACE 3904 port 2 refill read entry 1 serial 2156

Entry 1 was never read after its failed write, so the spill engine skipped
it. The reference model kept a failed entry in use until the next refill
read of its ring, while the SKIP beat frees it with no read at all (MBM
Specification, section 3, In-order SKIP, and MBM Interface Specification,
section 12.5). Between the failed write and the next read the model
counted one entry too many.

A directed case on the RTL in the bench check failed the same way with the
old model (``BENCH FAIL cycle 8153: port 0 spill write into a full ring of
2``). Inside port 0 the NAK beat came at cycle 8129, the SKIP beat at 8142
lowered ``ring_count_q`` from 2 to 1, and the two spills of cycles 8146
and 8149 were each committed at a count of 1 against ``cfg_ring_size`` 2.

3. Fix
------

The reference model frees the failed entries at the head of a ring at each
spill write as well as at each read. The ``axi_errors`` run gained the
directed case above. It fails if no write needed an entry that only a SKIP
beat had freed. With the write error taken out of the case it failed with
``port 0 ring of 2 was not written again after its write error before the
next read``.

4. Results
----------

The table compares the two levels before and after the fix.

================  ===============  ==========  ============  ===========
Check             Top, before      Top, after  Port, before  Port, after
================  ===============  ==========  ============  ===========
bench             15 of 15         15 of 15    14 of 14      14 of 14
mutants, all      baseline failed  27 of 30    28 of 30      28 of 30
mutants, control  baseline failed  19 of 20    17 of 20      17 of 20
================  ===============  ==========  ============  ===========

The survivors are those listed in the MBM top-level testbench, section 8.

5. Not checked
--------------

Since the bench models draw from their own generators (MBM top-level
testbench, section 4), the run ``random`` sees the same traffic in the
bench, mutant and gate-level checks of one simulator. With the new
generators the top's draw caught 26 of 30 and 19 of 20, because mutant 22
was caught before only by the traffic of the old ``random`` run. The SKIP
beat is not visible at the pins, so the model cannot tell a write into a
failed entry before its SKIP beat from one after it.

6. Mutant 22
------------

Mutant 22 (``rtl/mbm_queue_store.sv:92``, bit 0 of ``data_net_q[b]``
stuck at 0 in the forward count of ``transit`` of port 6) drops a forward
that waits in the read-data register of bank 1 from the count. For that
cycle the store looks idle, and a forward accepted in the same cycle is
bypassed into the look-ahead while the stored one is taken. The stored
forward is lost and the new one is dispatched twice. No run had a forward
arrive in the one cycle in which the last stored forward sits in bank 1.

The ``latency`` run gained a case on every port: a backlog of 21 forwards
with dispatch held, then one more forward 0 to 20 cycles after dispatch
resumes, in two passes so that the last stored forward ends in either
bank. It checks arrival order of forwards per port (MBM Interface
Specification, section 2), and the reference model checks
that each flit leaves once. ``latency`` then takes 3.1 s of CPU time in Verilator with
the mutant, against the 16 s limit of a mutant run. In the same rerun the
bench models were seeded correctly for the first time (MBM top-level
testbench, section 4), and ``core_reset`` also catches the mutant.

The mutant's rerun of ``latency`` in the sign-off command's build printed::

    BENCH FAIL cycle 55652: port 6 overtaken: serial 184549663 left before older serial 100665327
    BENCH FAIL cycle 55653: flit dispatched in state FLIT_DISPATCHED (net 1 src 6 dst 5 type c tag 6e4 serial 184549663)

The top's function check before and after is compared below.

================  ==========  ==========
Check             Before      After
================  ==========  ==========
mutants, all      26 of 30    27 of 30
mutants, control  19 of 20    19 of 20
lines, branches   100%        100%
mutants, seconds  313         357
================  ==========  ==========

The survivors are now 13, 14 and 21 of the full draw and 101 of the
control draw.
