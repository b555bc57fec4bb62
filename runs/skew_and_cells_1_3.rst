Clock Skew and Partition Cells of Release 1.3
=============================================

1. Findings
-----------

Two figures of release 1.3 moved although the change behind them is small.
The hierarchy clock check reads 69.7 ps of ``clk`` skew at SS on the
release 1.3 layouts (69.8 ps in revision B), where release 1.2 read
73.1 ps (73.2 ps) for the same frozen tree. The partition's 1.3 RTL
synthesizes to 17,865 standard cells against 17,193 for release 1.2,
although the RTL adds one flop and a few gates. Both were traced on the
900 MHz layouts as released, without changing them. Cell counts below
leave out the four SRAMs.

2. Skew Over the Hierarchy
--------------------------

2.1 Runs
~~~~~~~~

The release 1.3 figures are those of the clean ``make release`` run of
``v1.3`` (``runs/release_1_3.rst``), read from its ``build/checks`` and
``build/checks_revb``. For release 1.2, a checkout of ``v1.2`` was given
the base layouts that the same release run rebuilt and checked against
the release 1.2 hashes (DEF SHA-256 ``0f68cf9fd6ea`` for the partition,
``06be9fe36f62`` and ``30ec39bf184e`` for the tops). The sign-off command
extracted their parasitics with the ``v1.2`` configurations::

    signoff run signoff/mbm_port.toml --only parasitics -j 4
    signoff run signoff/mbm_top.toml --only parasitics -j 4
    signoff run signoff/mbm_top_revb.toml --only parasitics -j 4

and ``make -f flow/checks/checks.mk hier-clock`` of ``v1.2`` read them.
Revision B's partition was taken from the revision A run, because the two
partition DEFs are equal. The same target was then run with the partition
inputs of one release and the top inputs of the other
(``CHECKS_PORT_SIGNOFF``, ``CHECKS_TOP_SIGNOFF``).

The parasitics runs took 200 s, 242 s and 215 s, and the clock sessions
15 s. The check is not the cause. ``git diff v1.2 v1.3`` is empty for
``flow/checks/``, ``flow/constraints/mbm_top.sdc``,
``flow/constraints/mbm_top_revb.sdc`` and ``tools/tools.mk``, the
libraries, corner and derates of the sessions are the same, and the check
run now on the release 1.2 layouts gives the recorded 73.1 ps and
73.2 ps again. Both releases count the same 47,439 ``clk`` registers and
SRAM clock pins, by name.

2.2 Results
~~~~~~~~~~~

The table gives the ``clk`` figures at SS in ``func`` for each pairing
of inputs. Each level's inputs are its sign-off netlist and the SPEF that
the sign-off command extracted from its DEF.

=========  =======  =========  ==============  ===================  ==================
Partition  Top      Skew (ps)  Insertion (ps)  Earliest mean (ps)   Latest mean (ps)
=========  =======  =========  ==============  ===================  ==================
1.2        1.2      73.1       453.2           349.2                422.3
1.3        1.2      73.1       453.2           349.2                422.3
1.2        1.3      69.6       453.2           352.7                422.3
1.3        1.3      69.7       453.2           352.7                422.4
1.2 (B)    1.2 (B)  73.2       453.3           349.3                422.5
1.3 (B)    1.3 (B)  69.8       453.4           352.7                422.5
=========  =======  =========  ==============  ===================  ==================

The first register is ``port_rst[0]$_DFF_P_`` and the last the clock pin
of ``u_port2/u_queue_store.g_bank[1].u_sram_low.u_ram`` in every run. The
release 1.2 lines of the check read::

    all clk           47439      453.2   373.5   349.2   422.3   73.1
      first    port_rst[0]$_DFF_P_/CLK

and those of release 1.3::

    all clk           47439      453.2   375.2   352.7   422.4   69.7
      first    port_rst[0]$_DFF_P_/CLK

The move in mean arrival of each register from 1.2 to 1.3 is given below
by group.

========================  ==============  ================
Registers                 Mean move (ps)  Range (ps)
========================  ==============  ================
``u_port0``, ``u_port4``  +3.5            +3.3 to +4.0
``u_port1``, ``u_port5``  +3.0            +2.8 to +3.4
The other partitions      +0.1            -0.1 to +0.5
Top's own, 6,255          +1.4            0.0 to +3.5
========================  ==============  ================

2.3 Cause
~~~~~~~~~

The change is in the top's parasitics. The tree's cells, places and wires
are those of release 1.2, and ``clk_trunk_west_out`` has the same 17
resistors (2,319.4 ohm in all) in both SPEFs. Its capacitance grew from
25.48 fF to 26.90 fF, because the patch's OR routes
``eco_credit_drop_column1`` and ``eco_credit_drop_column0`` run beside it
along the spine and couple 0.97 fF and 0.32 fF to it. Of the top's 697
clock nets, 198 changed, by 5.0 fF in all, with
``clknet_3_3_0_clk_tap2_out`` (+0.77 fF) and ``clk_trunk_branch0_out``
(+0.49 fF) next. The west half of the tree, which clocks columns 0 and 1
and the earliest top registers, now arrives about 3.5 ps later, while the
latest register, an SRAM of ``u_port2``, does not move. The skew
therefore shrinks by 3.4 ps. The partition patch changes 61 of the
partition's 209 clock nets by at most 0.22 fF, which moves the
hierarchy's figures by 0.1 ps or less.

2.4 Figure of the Tree
~~~~~~~~~~~~~~~~~~~~~~

The tree as built and frozen has 73.1 ps of skew (73.2 ps in revision
B), and that is the figure that describes it. The 69.7 ps (69.8 ps) is a
correct reading of the release 1.3 layout, and the one against which
that layout passes the 100 ps limit, but the tree did not improve. Its
west trunk was slowed by the wires of the patch. The frozen check
compares clock cells, places and sinks, so it cannot see such a change,
and a later metal patch that routes beside another trunk can move the
skew by a few ps either way.

3. Partition Cells
------------------

3.1 Settings of the Two Runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base synthesis (``flow/port.mk``) and the reference synthesis
(``flow/patched.mk``) run the same script, ``tools/synth.tcl``, with the
same SS libraries, the same don't-use list (``PORT_SYNTH_DONT_USE``), the
same register keep settings, effort and four threads. They differ in two
inputs only: the RTL (``base/rtl/`` against ``rtl/``) and the SDC
(``base/constraints/mbm_port.sdc`` against
``flow/constraints/mbm_port.sdc``). The SDC of 1.3 adds one line, an
output budget of 170 ps on ``spare_out[0]`` (an output delay of 941 ps).
In release 1.2 that port is tied low, so the line times nothing there.

3.2 Runs
~~~~~~~~

The partition was synthesized with the script and settings of both rules
and each pairing of the two inputs, and then with the 1.3 RTL under
copies of the 1.3 SDC whose only change was the budget on
``spare_out[0]``. The copies were kept outside the repository. The runs
are listed below with that budget, the worst miss of the 1,111 ps clock
that the synthesis estimates for the layout, and the worst slack and total
negative slack of its own timing with ideal clocks.

=====  ==================  ======  ==========  =========  ==========  ==========
RTL    Budget              Cells   Area (um2)  Estimated  Worst       Total
                                               miss (ps)  slack (ps)  negative
                                                                      slack (ps)
=====  ==================  ======  ==========  =========  ==========  ==========
1.2    none (1.2 SDC)      17,193  2,640.6     60         -130.9      -12,374
1.2    170 ps (1.3 SDC)    17,193  2,640.6     60         -130.9      -12,374
1.3    none (1.2 SDC)      17,076  2,631.6     62         -124.8      -8,570
1.3    170 ps (1.3 SDC)    17,865  2,666.6     82         -144.2      -26,846
1.3    180 ps              17,865  2,666.6     72         -144.2      -26,846
1.3    190 ps              17,076  2,631.6     62         -124.8      -8,570
1.3    200, 250 or 300 ps  17,076  2,631.6     62         -124.8      -8,570
=====  ==================  ======  ==========  =========  ==========  ==========

The first run's netlist equals the base netlist ``1_2_yosys.v``
(SHA-256 ``a79e70be2021``), and the fourth equals the reference netlist
(``dc38c03bb2c0``). The second is byte-equal to the first, and every 1.3
run at 190 ps or more is byte-equal to the 1.3 run without the budget.

3.3 Cause
~~~~~~~~~

The 672 cells come from the synthesis inputs, not from the RTL change.
The 1.3 RTL alone gives 17,076 cells, 117 fewer than 1.2. The ingress
unit gains its one pulse flop and five gates, and the rest of the
difference is the usual shift of a new mapping. The budget of 170 ps on
``spare_out[0]`` adds 789 cells to the same RTL. Synthesis counts that
output delay from the clock's source before there is a tree, so the path
from ``u_ingress.status_credit_drop`` to the pin, a flop and a port
buffer, misses by 82 ps in its estimate, although the routed partition
meets the budget (+1.5 ps by the project's own reading and +20.3 ps or
more at sign-off, ``runs/credit_overrun_1_3.rst``). From 180 ps down that
path misses by more than the look-ahead paths (62 ps), and synthesis then
maps the whole partition again. At 190 ps it ties with them and the
netlist does not change. The result is larger and slower by its own
timing, with the worst slack 19 ps lower and three times the total
negative slack.

The cells were counted by the module whose registers each gate feeds, with
gates that feed registers of more than one module counted as shared. The
table below gives the groups that moved.

=========================  =======  ==============  ==============
Group                      1.2      1.3, no budget  1.3, reference
=========================  =======  ==============  ==============
Look-ahead buffers, logic  5,980    5,854           6,499
Shared logic               959      940             1,386
Queue store, logic         606      594             460
Backoff unit, logic        3,193    3,231           3,101
Ingress unit, registers    188      189             189
Ingress unit, logic        171      176             161
Registers elsewhere        4,936    4,936           4,936
Other logic                1,160    1,156           1,133
Total                      17,193   17,076          17,865
=========================  =======  ==============  ==============

The growth is in the logic that loads the look-ahead entries and in the
logic that they share with the store, where the same functions are built
from more and smaller gates. By cell type, OA332 falls from 1,837 to 942,
while AO32 rises from 1,367 to 2,107, AO21 from 367 to 844 and the
inverters from 4,780 to 5,046. The area grows by 26 um2 (1.0%) against
1.2, far less than the count. The routed partition keeps the cells of
release 1.2 (24,614), so the layouts and their utilization are not
affected, and the reference netlist serves only the equivalence check.

3.4 Meaning for the 1 GHz Grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade starts from the same RTL with the 900 MHz script and an SDC of
the same form, so its synthesis will carry the same effect. The budget
is in ps and does not scale with the period, so the pulse path still
misses by 82 ps in the estimate at 1.000 ns. Runs with a scratch copy of
the 1.3 SDC at a 1,000 ps period gave the figures below.

==============  ======  =========  ==========
Budget          Cells   Estimated  Worst
                        miss (ps)  slack (ps)
==============  ======  =========  ==========
none or 200 ps  17,548  60         -141.4
170 ps          17,469  82         -181.0
==============  ======  =========  ==========

With the budget, the grade's synthesis reports the pulse path as its
worst, which hides the register paths that the grade must close, and
its netlist is 40 ps slower on its own timing. The count moves the other
way at this period, so the cell figure does not tell the effect by
itself. One further run at 900 MHz gave the same 170 ps on a virtual
clock of the same period, so that it counts from the registers' edge.
The pulse path then no longer led (63 ps estimated miss, from a look-ahead
register to ``head_rsp_flit[6]``), and the partition took 17,091 cells.
The grade's own synthesis constraints should therefore give this budget
in a form that synthesis can meet, before the trial reads its failing
paths by class. The 900 MHz constraints and base stay as released.

4. Not Run
----------

The full sign-off and the flat timing sessions were not run on the
release 1.2 layouts. Only the parasitics and the two ``func`` clock
sessions were, which is what the skew figure rests on. The 1.2 partition
of revision B was not extracted on its own, because its DEF equals
revision A's. No figure of the released layouts changes, so nothing was
built again. The count by module rests on a script written for this
reading, which attributes gates by the registers they feed. It is an
estimate of where the cells lie, and its totals match the netlists. No
synthesis of the top was traced, and the 1 GHz runs were synthesis only,
without placement.
