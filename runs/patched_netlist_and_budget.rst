Patched Netlist and Port Budget Reference, Release 1.3
======================================================

1. Runs
-------

Two figures of release 1.3 were traced on the released 900 MHz layouts
without moving them: the ``cells_removed`` of 1 that the partition's
frozen check gives, and the +1.5 ps that the project's own slack readings
gave ``spare_out[0]`` against its 170 ps budget while the partition's
sign-off had it outside its five worst endpoints. The layouts and sign-off
runs of a clean ``make release`` of ``v1.3`` were copied into a work
folder, and the metal-only ECO stage was run again on all four levels by
``make patched`` after the changes below. The patched DEFs equal those of
``v1.3`` by full SHA-256:

==============  ================================================================
Level           Patched DEF SHA-256
==============  ================================================================
mbm_port        d1954745dab69a6d7a4708a2af2fc54f6c6a3f80b1fe7abb7ae950cfc2314d98
mbm_port_revb   d1954745dab69a6d7a4708a2af2fc54f6c6a3f80b1fe7abb7ae950cfc2314d98
mbm_top         8c510e4c098330ec74d5a8f36267ff225eec96b40717cbee85a20a922ced0508
mbm_top_revb    51dd651c58078d199627dc5ba74d0d926089ff8e2a7f91dba1dd53336e961136
==============  ================================================================

The slack readings are ``make eco-slack-credit-overrun`` and ``make
spare-check``, before and after the change, on the release sign-off runs'
databases, parasitics and constraints. The frozen and equivalence checks
of both partitions were run with ``--only frozen,equiv``.

2. Frozen cell count of the partition
-------------------------------------

The frozen check of each partition revision against its own release 1.2
DEF passes every item and gives these figures:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 56 s
   cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 9

The check compares a netlist that it writes from the start DEF with the
netlist that the sign-off writes from ``files.def``, the patched DEF. It
does not read the stage's ``results/6_final.v``. Its cell count takes only
cells with at least one connected pin, which leaves out fill, taps and
decaps. The patch leaves the output of ``_29087__5``, the tie of
``spare_out[0]`` in release 1.2, open, so the tie has no pin on a net and
drops out of the count. Both written netlists hold the instance:

.. code-block:: text

   frozen/start.v:    TIELOx1_ASAP7_75t_L _29087__5 (.L(spare_out[0]));
   layout/final.v:    TIELOx1_ASAP7_75t_L _29087__5 ();

The stage's own ``6_final.v``, which the hand-off and the second judgment
of revision B read, holds the same line as ``layout/final.v``, so no
netlist lacks an instance that the layout holds. The DEF's components and
the GDS's placements are unchanged, and the ``base_layers`` item, which
compares the master and place of every instance with the tie among them,
finds 0 changes.

A copy of the patched DEF whose tie output drives a net of its own with
no load, as the ties of the four scan outputs do (``net1`` to ``net4``),
gave ``cells_removed`` 0 with all seven items passing. That copy hashes
to ``5cd3872e04d9`` against ``d1954745dab6``, because the net is a new
line in the DEF that the sign-off reads. The count cannot reach 0 while
the patched DEF stays equal to that of ``v1.3``, so the stage was left
as it is, and a comment at its ``open`` statement says why the count
reads 1. The equivalence check passed on both partitions.

3. Reference register of the port budgets
-----------------------------------------

The partition's port budgets count from the register nearest the mean
clock arrival, which ``at_mean_arrival`` picks while the constraints are
read. The sign-off reads them in one OpenROAD session for each mode and
corner. The patch's slack reading and the spare report read them in the
layout tool, where the same file takes the helper's other branch. The
table below gives what each session took at SS in ``func`` mode for
``spare_out[0]``.

=====================================  ==========================  ==========================
Item                                   Layout tool                 Sign-off (OpenROAD)
=====================================  ==========================  ==========================
Mean clock arrival                     161.8 ps                    161.9 ps
Reference register                     ``entry_q[1][37]``          ``entry_q[1][2]``
Clock at the reference, capture        147.1 ps early, +7.8 ps     176.7 ps late, no
                                       reconvergence credit        reconvergence credit
``spare_out[0]`` setup slack           +1.5 ps                     +23.1 ps
=====================================  ==========================  ==========================

Both registers are in ``g_lookahead[2].u_lookahead``. With the sign-off's
register forced in the layout tool the slack was +1.45 ps, so the choice
of register accounts for 0.1 ps and the way the timer clocks the
reference pin for the other 21.6 ps. Neither can be set from the
constraints, so the readings were moved to the sign-off's timer
(``STA_RUN`` in ``tools/tools.mk``). ``patch_slack.tcl`` reads the sign-off
run's own database, and ``endpoint_slack.tcl`` reads the parasitics
again after the constraints, as the sign-off does. Both sessions write
the constraints that they hold and stop unless the budgets count from
the registers that the sign-off run of the same mode and corner names in
its ``effective.sdc``.

The corrected reading of ``spare_out[0]`` at SS from the release 1.3
partition is +23.1 ps of setup against its 170 ps budget (``func``), with
+42.4 ps of hold at FF. The sign-off's own timing facts of ``mbm_port``
give the same figures:

.. code-block:: text

   slack  max  output setup  1  0.023101  spare_out[0]  spare_c07_flop0/QN    (func, SS)
   slack  min  output hold   1  0.042423  spare_out[0]  spare_c07_flop0/QN    (func, FF)

The least slack on the new paths of each level, before and after, is
given below with the sign-off's figure for the same endpoint, all in
``func`` mode.

==============  ============  =============  ============  =============  ==============
Level           Setup at SS,  Setup at SS,   Hold at FF,   Hold at FF,    Sign-off,
                before        after          before        after          setup, hold
==============  ============  =============  ============  =============  ==============
mbm_port        +1.5 ps       +23.1 ps       +34.5 ps      +42.4 ps       +23.1, +42.4
mbm_port_revb   +1.5 ps       +23.1 ps       +34.5 ps      +42.4 ps       +23.1, +42.4
mbm_top         +280.0 ps     +288.6 ps      +39.3 ps      +39.1 ps       +288.6, +39.1
mbm_top_revb    +279.3 ps     +287.9 ps      +39.4 ps      +39.1 ps       +287.9, +39.1
==============  ============  =============  ============  =============  ==============

The tops' new paths end at registers (``u_apb_regs.response_data[7]`` for
setup, ``spare_s22_flop0`` for hold) and carry no port budget. They moved
by up to 8.6 ps with the timer alone, and now equal the sign-off's. The
spare report's worst slack within reach is given below. Each figure
after the change is the worst setup slack of that level's sign-off.

==============  ============  ==================================================
Level           Before        After
==============  ============  ==================================================
mbm_port        1.5 ps        12.5 ps (``u_ingress.due_q[0][7]``)
mbm_port_revb   1.5 ps        12.5 ps (``u_ingress.due_q[0][7]``)
mbm_top         40.9 ps       40.9 ps
mbm_top_revb    42.0 ps       42.4 ps
==============  ============  ==================================================

The layout tool also counted 29 unloaded adder outputs (``CON`` pins) as
endpoints of the partition, which the sign-off's timer does not, so the
report now times 11,092 endpoints instead of 11,121.

The comparison was seen to fail twice. With the sign-off constraints
edited to name ``entry_q[1][37]`` the partition's spare report stopped,
and with the session run in the layout tool again it stopped on the
release 1.3 discrepancy itself:

.. code-block:: text

   Error: endpoint_slack.tcl, 61 the port budgets count from
   g_lookahead[2].u_lookahead.entry_q[1][37]$_DFFE_PP_/CLK here and from
   g_lookahead[2].u_lookahead.entry_q[1][2]$_DFFE_PP_/CLK at sign-off
   FAIL spare-check mbm_port: timing session failed

4. Other checks
---------------

``make eco-reject-check`` passed after ``make eco-trial-spare-output``,
whose frozen check passed its seven items, and ``make spare-drop-test``
and ``make spare-use-test`` passed. Those two test copies have no sign-off
run, so their reports compare no budget register. The copy without
cluster ``c03`` picked ``entry_q[3][69]``, because the cluster's flops
leave the mean clock arrival.

5. Not run
----------

The sign-offs of the four levels were not run again, because no layout
changed. ``make eco-estimate-credit-overrun`` and the trial targets
``make eco-slack-<level>`` use the same session and were not run. Flat
timing over the hierarchy (``flow/checks/hier_timing.tcl``) is still read
in the layout tool, where the top's port budgets count from the layout
tool's register, and was not compared with the sign-off here. The 1 GHz
levels were not read.
