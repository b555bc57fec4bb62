Credit Overrun in Metal, Release 1.3
====================================

1. Change
---------

Release 1.3 adds ``STATUS[7]`` ``CREDIT_OVERRUN`` (MBM Interface
Specification, sections 3.4 and 8). Each partition drives a registered
credit-drop pulse on ``spare_out[0]``, and the top ORs the eight pulses
into bit 7 of STATUS. The change was made in metal alone, by the
metal-only ECO stage, on the routed release 1.2 layout of each level and
revision, rebuilt from the base snapshot and checked against the release
1.2 hashes (``base/release_1_2.sha256``). The patches are in
``eco/credit_overrun/``. The partition patch is applied to both partition
revisions, and each top revision has its own patch, written for its own
netlist, which takes the same spares with the same connections.

The figures below come from the development checkout, from the layouts of
``make patched`` and the sign-off runs of the four levels on them
(``--record``), unless a line names another run.

2. Spares used
--------------

The first partition patch took the network field from the ``QN`` of its
two flops (``_00998_`` and ``_00999_``) through an OR2. Both levels signed
off with it, but the added wire on those flops, which start the accept
path, slowed the clock-to-output of ``rx_flit_q[1]`` to 125 ps and took
the flat setup of the hierarchy from +38.9 ps in release 1.2 to +27.3 ps
(``u_port*/u_backoff.head_req_next_valid``). The released patch takes
the field from the true copies that feed the store's write data
(``net3747`` and ``net1098``), off the accept path, through a NAND2.

The spares taken by the change are listed below. The partition's
``spare_out[0]`` also leaves its tie cell ``_29087__5``, whose output is
left open.

==============  ============================================  ==================================
Level           Spares                                         Function
==============  ============================================  ==================================
mbm_port,       ``spare_c02_nand0``                            Network is not 3
mbm_port_revb   ``spare_c02_nand1``                            Inverse of the next pulse
                ``spare_c07_flop0``                            Pulse flop (``QN`` is the pulse)
                ``spare_c07_buf0``                             Driver of ``spare_out[0]``
mbm_top,        ``spare_s07_or0``, ``s10``, ``s13``, ``s08``   OR of each column's two partitions
mbm_top_revb    ``spare_s02_or0``, ``spare_s16_or0``           OR of the west and east columns
                ``spare_s22_or0``                              Set of bit 7
                ``spare_s22_nand0``, ``spare_s22_and0``        Write-1 clear, held value
                ``spare_s22_oai0``                             Inverse of the next value with reset
                ``spare_s22_flop0``                            Bit 7 (``QN`` is the bit)
                ``spare_s22_nand1``, ``spare_s22_inv0``,       Read-back into ``response_data[7]``
                ``spare_s22_ao0``
==============  ============================================  ==================================

The spare report (``make spare-check``) counts 4 of the partition's 200
spares and 14 of the top's 1,108 as used, in both revisions, and finds
every cluster still serving. The reach is unchanged at 25.93 um and
33.32 um. The used spares are marked with the change in each hand-off
spare list.

3. Nets and masks
-----------------

The stage's reports give the nets rerouted and the GDS layers whose
shapes changed, which are the masks of the change.

==============  =============  ==============  ======================================
Level           Nets rerouted  Outside patch   Masks changed
==============  =============  ==============  ======================================
mbm_port        9              0               M1 to M6, V1 to V5
mbm_port_revb   9              0               M1 to M6, V1 to V5
mbm_top         43             0               M1 to M7, V1 to V6
mbm_top_revb    43             0               M1 to M7, V1 to V6
==============  =============  ==============  ======================================

At the top, 8 of the 43 nets are the partitions' old ``spare_out[0]``
nets, which the top left open in 1.2 and which are now without pins. The
four long nets of the OR (``eco_credit_drop_column0``, ``column3``,
``west`` and ``east``) took 119 to 161 um each. Every other net was held
as special wiring while the patch was routed, so the new routes use only
tracks that the 1.2 routing left free, on whichever of M1 to M7 the router
found free. M8 and M9 were not touched. The frozen check of each level
against its own 1.2 DEF found no change in the base layers, pins,
outline, ports or clock tree.

4. Slack
--------

The slack through every pin that a patch changes was read by ``make
eco-slack-credit-overrun`` on the sign-off parasitics. The least of each
level in ``func`` mode is given below with the level's worst slack from
its sign-off, against release 1.2.

==============  ===============  ===============  ====================  ====================
Level           New paths,       New paths,       Worst setup at SS,    Worst hold at FF,
                least setup      least hold       1.2 and 1.3           1.2 and 1.3
==============  ===============  ===============  ====================  ====================
mbm_port        +1.5 ps          +34.5 ps         +12.7, +12.5 ps       +16.4, +16.4 ps
mbm_port_revb   +1.5 ps          +34.5 ps         +12.7, +12.5 ps       +16.4, +16.4 ps
mbm_top         +280.0 ps        +39.3 ps         +38.9, +40.9 ps       +10.8, +10.8 ps
mbm_top_revb    +279.3 ps        +39.4 ps         +45.2, +42.4 ps       +10.9, +10.9 ps
==============  ===============  ===============  ====================  ====================

The partition's least slack on the new paths is that of ``spare_out[0]``
against its 170 ps budget, as read by the project's own session. The
budget counts from the register nearest the mean clock arrival, and that
session picks another register than the sign-off does
(``g_lookahead[2].u_lookahead.entry_q[1][2]``). The sign-off gives the
level's worst as +12.5 ps at ``u_ingress.due_q[0][7]``, and
``spare_out[0]`` is not among its five worst endpoints, the fifth of
which has +20.3 ps. Shift mode gives the same hold figures. The
partition's worst setup fell by 0.2 ps with the released patch. The top's is that of the read-back into
``response_data[7]``. The paths from the partitions' pins to the bit's
flop have 530 ps or more (``runs/credit_overrun_timing.rst``).

5. Equivalence and frozen judgments
-----------------------------------

The sign-off's equivalence compared each patched netlist with the
synthesis of the 1.3 RTL and passed at every level, although the new
registers of the RTL (``u_ingress.status_credit_drop`` and
``u_apb_regs.status[7]``) are spare flops with spare names in the layout,
so no instance was renamed. The second judgments of
revision B passed their frozen checks: ``mbm_top_revb`` against revision
A's 1.3 DEF (clock tree, logic, ports and outline kept) and
``mbm_port_revb`` against revision A's 1.3 netlist.

6. Not checked
--------------

The frozen check gives ``cells_removed`` as 1 at each partition, where the
tie cell of ``spare_out[0]`` is left with no net. The DEF's components and
the GDS's cell placements are unchanged, and the figure was not traced
further. The bit's set in the cycle of its clear is not seen at the pins
and has no bench test.
