Credit Overrun Timing Estimate
==============================

1. Question
-----------

``STATUS.CREDIT_OVERRUN`` is set from the OR of the eight partitions'
``spare_out[0]`` pulses. The plan of release 1.3 estimated the route from
the farthest partition pin to the register block at about 530 um of spine
and about 600 ps of about 700 ps at SS, and left open whether the OR
closes in one cycle from the partition's pulse flop or needs one more
register stage on spare ``clk`` flops along the spine. The question was
settled on the routed release 1.2 top before the RTL of release 1.3 was
written.

2. Run
------

The top patch (``eco/credit_overrun/mbm_top.patch``) was applied by the
metal-only ECO stage to the routed release 1.2 ``mbm_top`` (DEF SHA-256
``06be9fe36f62``) in a scratch folder, with the patched partition
(the first version of ``eco/credit_overrun/mbm_port.patch``, which loaded
the network field's flops, on the release 1.2 ``mbm_port``) and its timing
views. The released partition patch differs only in where it takes the
network field (``runs/credit_overrun_1_3.rst``), so its pulse flop and
output buffer, and the partition's arc to ``spare_out[0]``, are those of
this estimate. The patch has no extra stage: each column's north and
south pulses meet in an OR2 of the spine cluster under the column (``s07``,
``s10``, ``s13``, ``s08``), the columns meet in ``s02`` (west) and ``s16``
(east), and the last OR2, the bit's next-state gates and its flop are
those of cluster ``s22``. The sign-off command then extracted the
parasitics and timed the patched top (``signoff/trials/mbm_top_credit_estimate.toml``,
``--only timing``), and the slack through each moved pin was read on
those parasitics with the sign-off's derates. All of it is repeated by
``make eco-estimate-credit-overrun``.

The register block does not stand at the west end of the spine, as the
plan assumed. The STATUS flops were placed at x = 337 to 344 um, by the
APB slave's clusters at the die centre, so the farthest pins (ports 0 and
4 at x = 89.6 um, ports 3 and 7 at x = 578.2 um) are about 250 um of
spine from it. The router took 120 to 160 um for each of the four long
nets (``eco_credit_drop_column0``, ``column3``, ``west`` and ``east``).

3. Results
----------

Slack through the moved pins of the top patch, ``func`` mode, setup at SS
and hold at FF, is given below.

=================================  ==============  =============
Pin                                Setup (ps)      Hold (ps)
=================================  ==============  =============
``u_port0/spare_out[0]``           539.4           179.6
``u_port1/spare_out[0]``           600.4           144.5
``u_port2/spare_out[0]``           636.5           150.0
``u_port3/spare_out[0]``           557.2           169.1
``u_port4/spare_out[0]``           539.3           178.7
``u_port5/spare_out[0]``           604.7           141.9
``u_port6/spare_out[0]``           642.9           146.1
``u_port7/spare_out[0]``           561.8           166.5
``response_data[7]`` ``D``         280.0           57.8
=================================  ==============  =============

The worst setup path runs from port 0's pulse flop to the bit's flop::

    236.7  u_port0/clk (mbm_port)
    522.9  u_port0/spare_out[0] (mbm_port)
    601.5  spare_s07_or0/Y (OR2x2_ASAP7_75t_L)
    752.1  spare_s02_or0/Y (OR2x2_ASAP7_75t_L)
    859.9  spare_s22_or0/Y (OR2x2_ASAP7_75t_L)
    876.0  spare_s22_oai0/Y (OAI22x1_ASAP7_75t_L)
    1415.5 data required time, 539.4 slack (MET)

The top's part, from the partition pin to the flop's ``D``, is 353 ps,
and the partition's part, its clock arrival to ``spare_out[0]`` by its
slow view, is 286 ps. The slowest edges on the long OR2 nets were 207 ps,
and the sign-off's electrical check passed. The read-back path from the
bit's flop to ``response_data[7]`` holds by 57.8 ps at FF, above the top's
+10.8 ps of release 1.2, and the bit's flop itself by 26.7 ps on its scan
path, which the change does not touch. ``shift`` mode gave the same hold
figures.

4. Decision
-----------

The OR closes in one cycle from the partition's pulse flop, with 539 ps
to spare, so the RTL has no extra stage. ``FLIT_ERROR`` and
``CREDIT_OVERRUN`` load on the same ``clk`` edge, and their latency is the
one given in the MBM Interface Specification, section 3.4. No spine
buffer is needed as a repeater.

The partition's output budget for ``spare_out[0]`` follows from the top's
part of the path. Of the 1,111 ps period, the top takes 353 ps of wire
and gates, 18 ps of setup and 33 ps of uncertainty, and the partition is
given 170 ps from its flop to the pin, which leaves more than 500 ps.

5. Not checked
--------------

The estimate times the top with the partition's views, not flat, and
does not include the partition's own sign-off of the pulse flop. Those
are judged by the release 1.3 sign-off of each level and by the flat
timing of the hierarchy checks.
