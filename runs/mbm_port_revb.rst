Port partition revision B
=========================

1. Change
---------

Revision B raises the link ingress input delay at the die pins from 500
to 610 ps. With the 40 ps of the top's port buffer and wire, the link
inputs of ``mbm_port`` take 650 ps instead of 540 ps
(``flow/constraints/mbm_port_revb.sdc``). The egress outputs and the
spine edge keep their budgets. The ECO (``flow/mbm_port/eco_revb.tcl``,
``make port-revb-final``) reads the routed revision A database, times it
at SS and FF on extracted wires with the revision B constraints, and
repairs only what misses, with the clock tree, the registers and the
SRAMs held as they are.

2. Link Input Slack
-------------------

The worst setup slack of the paths from each group of link inputs is
given below, from the sign-off timing of revision A (whole run, route D)
and of revision B (``make port-revb-check``), in ``func``.

======================  ==========  ==========  ==========  ==========  ==========  ==========
Start                   A, SS       B, SS       A, TT       B, TT       A, FF       B, FF
======================  ==========  ==========  ==========  ==========  ==========  ==========
``link_rx_flit``        +305.6 ps   +195.6 ps   +387.9 ps   +277.9 ps   +431.0 ps   +321.0 ps
``link_rx_valid``       +351.6 ps   +241.6 ps   +414.6 ps   +304.6 ps   +446.8 ps   +336.8 ps
``link_rx_ready``       +357.2 ps   +247.2 ps   +418.7 ps   +308.7 ps   +449.9 ps   +339.9 ps
``link_tx_credit``      +331.2 ps   +221.2 ps   +398.7 ps   +288.7 ps   +433.5 ps   +323.5 ps
======================  ==========  ==========  ==========  ==========  ==========  ==========

Every link path lost exactly the 110 ps of the change, and the worst,
into ``u_ingress.rx_flit_q[44]``, keeps 195.6 ps at SS. Hold on the link
inputs is unchanged (+61.2 ps at SS, +20.9 ps at FF), because the minimum
input delay stays at 0. The worst paths of the partition are still the
head outputs to the spine (+31.4 ps at SS), which the change does not
touch.

3. What the ECO Changed
-----------------------

Nothing missed, so the ECO changed nothing. Its report
(``build/mbm_port_revb/reports/6_eco.rpt``), on the flow's extraction::

    before   slow   setup_wns_ps               18.9
    before   slow   link_input_setup_ps       183.7
    before   fast   hold_wns_ps                15.6
    before   fast   link_input_hold_ps         22.4

    Nothing misses at either corner, so the layout is written unchanged.

The final DEF, the routed netlist and the LEF of revision B are the same
files as those of revision A byte for byte.

4. Disturbance
--------------

The ECO left the layout as it was, so the final DEF, the routed netlist
and the LEF of revision B are those of revision A byte for byte.

Sign-off refuses a start DEF that equals the final DEF ("frozen.start is
the final layout itself"), which is what an ECO that changes nothing
gives. The frozen table of ``signoff/mbm_port_revb.toml`` therefore starts
from revision A's routed netlist, which the command accepts for the
ports, the netlist, the clock tree and the logic. Those four items passed
with no change. Placement, pins and outline are held instead by
``make port-revb-compare``, which fails unless the DEF of revision B
equals revision A's. It passed, and it failed as it must on a copy of the
DEF with one placed coordinate changed.

==================  =====
Figure              Value
==================  =====
Cells added         0
Cells removed       0
Cells resized       0
Cells moved         0
Nets rerouted       0
==================  =====

The repair path of the script was run once on a scratch copy with the
link inputs at 860 ps. It resized one cell and routed two nets again, and
moved setup on ``link_rx_flit[44]`` from -26.3 to +7.5 ps on the flow's
extraction. The stage failed, as it must, with the link inputs at
1,300 ps (setup still missed) and with 300 ps of hold credit removed from
every input (2,610 cells added and 285 moved, over the limit of 770).

5. Sign-off
-----------

The whole sign-off ``signoff run signoff/mbm_port_revb.toml --record``
ended in SIGNOFF PASS with 27 checks passed, in both modes at SS and FF.
Lock was not applicable in the checkout that ran it, and the record
check wrote the run's figures to ``runs/signoff.csv``. ``make signoff`` on
a clean checkout of commit d5049c6 then gave SIGNOFF PASS with 29 checks
passed, lock and record among them, and the same figures. Its figures equal those of revision A.

=========================  ===========  ===========
Figure                     Revision A   Revision B
=========================  ===========  ===========
Setup slack at SS          +31.4 ps     +31.4 ps
Hold slack at FF           +14.7 ps     +14.7 ps
Worst link input setup     +305.6 ps    +195.6 ps
Cell area                  3,556 um2    3,556 um2
Power                      29.5 mW      29.5 mW
=========================  ===========  ===========

The excerpt of the report is ``signoff/reports/mbm_port_revb.txt``.
