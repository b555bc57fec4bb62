Top level clock tree
====================

1. Structure
------------

The clock trunk of the top is built by ``flow/mbm_top/clock_trunk.tcl``
ahead of the flow's tree step. A root buffer stands below the ``clk`` pin
in the north margin and drives the channel between ports 1 and 2 down to
the spine centre. Two buffers there feed the west and east halves, one
buffer at each first branch point feeds one column, and a tap buffer on
the spine centre line under each column drives that column's two
partition clock pins and the leaf trees of the top's registers nearest to
it. All eleven trunk cells are ``BUFx12f`` LVT, and the trunk nets carry a
rule of twice the width and spacing. Clock nets above the leaves route on
M6 and M7 (``MIN_CLK_ROUTING_LAYER``).

The tree builder then adds trees only below the trunk. The 29 gated
clocks are built first, and the tap nets and ``pclk`` after them, so that
each gate's own delay takes part in the balance of the tap trees. The
partition clock pins are sinks of the tap trees, and the builder balances
the top's registers to each partition's clock insertion from its
timing view.

The last run placed its taps as listed below.

======  ===========  ==========================================
Tap     x (um)       Sinks
======  ===========  ==========================================
0       88.2         330 (ports 0 and 4, top registers, gates)
1       251.1        2,070
2       414.0        589
3       576.8        254
======  ===========  ==========================================

2. Runs
-------

Each run was taken from synthesis to a routed layout with
``make top-final``. Runs 1 to 4 used interim partition views, runs 5 and
6 the partition's routed views. Figures after the tree are from the
flow's post-tree repair at SS and FF on placement estimates.

===  ==============================================  ========  ========  =======  ===========
Run  Change                                          WNS ps    TNS ps    Hold ps  Hold cells
===  ==============================================  ========  ========  =======  ===========
1    Placement views (clock pin of 1.34 pF)          -293.7    -24,617   -201.0   9,335
2    Views from the partition's tree, one call       -21.3     -46       -73.0    7,853
3    Gated trees first                               -18.5     -24       +10.1    4,860
4    Tree cells LVT and kept from repair             -24.1     -38       +10.0    not kept
5    Routed partition views of 06:45                 -27.5     -43       +10.0    2,530
6    Routed partition views of 07:15                 -28.4     -122      +10.0    1,955
===  ==============================================  ========  ========  =======  ===========

Run 1 used the views written from the placed partition, whose clock pin
holds the whole unbuffered clock net (1,339 fF) and whose clock tree path
is zero. The tree reached that pin with a slew of 1,543 ps, and the top's
registers were delayed to match it::

    [INFO CTS-0901]  Latency 651.1 - 658.2 ps, skew 7.1 ps, largest slew at a register 1543.2 ps

Such views cannot be used to build a tree. Runs 2 to 4 took interim views
written from the partition's own clock tree database, until the routed
views were delivered.

In run 2 the gated clocks were built in the same call as the tap trees.
The gates' clock pins were balanced as plain sinks, so every gated
register came one gate and two buffer levels late. Hold repair stopped at
its buffer limit::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7853 buffers
    final |      26 |    7853 |  0 | +0.6% | -73.036 | -22571.067 | u_crossbar.dispatch_req_flit\[115\]$_DFF_P_/SI

Building the gated trees first (run 3) halved the hold cells and met
hold. In run 3 the tree builder and the repair after it also resized
clock buffers to SLVT in some gated branches and left others in LVT.
Branches of unlike threshold voltage do not scale together from SS to FF,
so from run 4 on the trees are built in LVT alone
(``CLOCK_TREE_DONT_USE``) and every tree cell is kept from later repair.

3. Insertion and skew
---------------------

The clock arrivals of run 5 at SS on extracted wires are given below. Its
partition views give an insertion of 133 to 214 ps. The partition
registers add their own insertion to the arrival at their clock pin.

==================================  ==========  ==========  ==========
Sinks                               Min (ps)    Mean (ps)   Max (ps)
==================================  ==========  ==========  ==========
Partition clock pins                201.8       214.8       242.0
Top registers on tap trees          384.2       424.8       445.6
``pclk`` registers                  200.5       201.7       202.8
==================================  ==========  ==========  ==========

The trunk delivers the partition pins at about 215 ps, within the 250 ps
of the plan. The deepest register of the hierarchy is then reached at
about 460 ps at SS, within the insertion limit of 595 ps. The skew over
every register of the hierarchy is not within 100 ps. The timer reports
146 ps at SS with the partition's own insertion included, of which 81 ps
is the spread inside the partition and 62 ps the spread of the top's own
registers. The top's registers also stand about 35 ps later than the mean
of the partition registers, because the tree balances them to the
partition's longest insertion.

4. Open
-------

The skew limit of 100 ps over the hierarchy is missed. The top's leaf
trees must come closer to the partition's mean insertion and to each
other, and the partition's internal spread must shrink. Flat timing
across the hierarchy was not run.
