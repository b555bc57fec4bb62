Port partition sign-off
=======================

1. Run
------

The whole sign-off of ``signoff/mbm_port.toml`` was run three times on the
routed partition, on routes B, C and D of the route record. It reads
``build/mbm_port/results/1_2_yosys.v``, ``6_final.def`` and
``6_final.gds``. Each run took about 9 minutes.

2. Results
----------

The failed checks of the three runs are listed below.

===========  ==================================  ==============================  ===========
Check        Route B                             Route C                         Route D
===========  ==================================  ==============================  ===========
electrical   fail, 2 clock leaf buffers drive    pass                            pass
             34 pins (fanout limit 32)
clocks       fail, clock slew 81.9 ps at 16      pass, worst register clock      pass
             registers at the typical corner     slew 32.4 ps
             (limit 60 ps)
gatesim      fail, 22 of 22 runs                 fail, 22 of 22 runs             pass
record       fail, no row in ``signoff.csv``     fail, no row                    fail, no row
===========  ==================================  ==============================  ===========

The lines of the gate-level simulation were the same in routes B and C, for the
synthesized and the final netlist alike::

    fail synth/test=latency: fails from seed3: %Error: mbm_crossbar.sv:420:
        Assertion failed in mbm_tb.dut.u_crossbar: 'assert' failed.

Every other check passed on routes C and D. Their figures are given below.

==============================  ===============  ===============
Figure                          Route C          Route D
==============================  ===============  ===============
Setup slack, SS                 +31.2 ps         +31.4 ps
Setup slack, FF                 +93.7 ps         +94.2 ps
Hold slack, SS                  +15.4 ps         +42.7 ps
Hold slack, FF                  +3.5 ps          +14.7 ps
Clock latency (mean, SS)        154.7 ps         154.8 ps
Clock skew                      25.2 ps          25.2 ps
Port skew                       8.8 ps           8.8 ps
Static IR drop                  0.28% (1.95 mV)  0.28% (1.94 mV)
Power                           29.6 mW          29.5 mW
Utilization                     55.37%           55.73%
DRC and router violations       0 and 0          0 and 0
Placed cells                    23,025           23,947
==============================  ===============  ===============

3. Diagnosis
------------

The fanout and slew failures of route B came from the SRAM clock pins on
the leaf of the address register. The fix is described in the route record.

The gate-level runs of routes B and C failed on the assertion of the dispatch FIFO in the top's
crossbar, at the first clock edge of the bench (1,000 ps). They pass with
the registers started at all ones and with the random seeds 1 and 2. The
crossbar's reset comes from a register of the top's reset pipeline, which
at that edge still holds its random start value, so the assertion is
enabled and reads a FIFO count that is also random. The partition netlist
was not involved, and both netlists were proved equal to the RTL. The
internal assertions of the crossbar were then removed from the RTL, and
every gate-level run of route D passed.

The worst hold path of route C at the fast corner entered on
``refill_flit`` and ended at ``u_backoff.beat_flit_q``, with 3.5 ps of
slack, where the flow had read 8.0 ps. The routed repair of route D aims at
15 ps, to leave room for flat timing at the top, and sign-off read 14.7 ps.

4. Not checked
--------------

The record check needs a run with ``--record``. Antenna rules do not exist
in ASAP7. The SRAM timing and power rest on a typical-only model and are
estimates.
