Hierarchy and target checks
===========================

1. Checks
---------

The checks below cover the targets of the Message Buffer Manager
Specification that the sign-off command does not measure. They are run
by ``flow/checks/checks.mk`` on the sign-off outputs of both levels, and
each writes a short summary to ``build/checks/``.

====================  ========================================================  ========================
Target                Rule                                                      Summary
====================  ========================================================  ========================
``hier-timing``       Flat setup and hold in ``func`` and ``shift`` at SS and   ``hier_timing.txt``
                      FF are not negative
``hier-clock``        Insertion at most 595 ps and skew at most 100 ps over     ``hier_clock.txt``
                      every register and SRAM of the hierarchy, ``func`` at SS
``vt-mix``            SLVT at most 28% of the cells of the partition, of the    ``vt_mix.txt``
                      top's own cells and of the whole chip
``port-utilization``  Routed partition utilization from 55.0% to 56.0%          ``port_utilization.txt``
``top-channels``      Plain channels between partitions and to the die edge     ``top_channels.txt``
                      at most 12 um, the spine excepted
``ir-split``          Partition and top drop add to at most 3% on each rail     ``ir_split.txt``
====================  ========================================================  ========================

Flat timing links the top's final netlist with the partition's final
netlist under all eight ``mbm_port`` instances and reads the partition's
parasitics once for each instance (``read_spef -path``) beside the top's
own. The top's constraints are read with ``SIGNOFF_MODE`` set to the
mode, in one session for each mode and corner, and the sign-off derates
(5% on cells and nets, 10% on the SRAM) are applied after them. The
layout tool joins the parasitics of both levels on every boundary net,
so no driver is left partly annotated. It lists 305 carry and tie
outputs as unannotated, and the session fails only where such a net has
loads and no wire capacitance. Skew is taken, as sign-off takes it, from
each register's mean of early and late arrival, and insertion is the
latest late arrival.

2. Inputs
---------

The run used the outputs of the partition's whole sign-off run, which
gave ``SIGNOFF PASS mbm_port``, and those of the top's sign-off run. The
files are identified below by the first digits of their SHA-256.

===================================================  ============
File                                                 SHA-256
===================================================  ============
``mbm_port`` ``layout/final.v``                      e810d144df1a
``mbm_port`` ``parasitics/SS.spef`` and ``FF.spef``  b57e0de7c7df
``mbm_port`` ``report.json``                         a8931a0c09a0
``mbm_top`` ``layout/final.v``                       91ee9a56e061
``mbm_top`` ``layout/final.def``                     544a9da08015
``mbm_top`` ``parasitics/SS.spef`` and ``FF.spef``   6ccb8cd7f0f8
``mbm_port.lef`` of the partition views              c361355e79f5
``mbm_top`` ``report.json``                          08ff87bc9229
===================================================  ============

The top's sign-off run ended with ``SIGNOFF FAIL`` on checks outside
these targets (structure, crossings, drc and record), and its ``ir``
check passed. The command was::

    make -k -f flow/checks/checks.mk hier-timing hier-clock target-checks \
      CHECKS_PORT_SIGNOFF=build/inputs/mbm_port CHECKS_TOP_SIGNOFF=build/inputs/mbm_top

The four timing sessions took 45 s together, two at a time on four
threads each.

3. Results
----------

The figures and verdicts are listed below.

=============================  ========================  =============  ======
Target                         Figure                    Limit          Result
=============================  ========================  =============  ======
Flat setup, ``func`` SS        -85.4 ps, 16 endpoints    0              fail
Flat hold, ``func`` FF         -10.6 ps, 50 endpoints    0              fail
Flat setup, ``shift`` SS       +253.1 ps                 0              pass
Flat hold, ``shift`` FF        -10.6 ps, 50 endpoints    0              fail
Insertion, ``clk`` SS          453.5 ps                  595 ps         pass
Skew, ``clk`` SS               100.3 ps                  100 ps         fail
Insertion, ``pclk`` SS         196.4 ps                  595 ps         pass
Skew, ``pclk`` SS              2.5 ps                    100 ps         pass
SLVT, ``mbm_port``             2.71% of 23,947 cells     28%            pass
SLVT, top's own cells          7.82% of 38,979 cells     28%            pass
SLVT, chip                     3.58% of 230,555 cells    28%            pass
Partition utilization          55.73%                    55.0 to 56.0%  pass
Widest plain channel           10.152 um (east edge)     12 um          pass
IR drop, VDD over both levels  0.276% + 1.149% = 1.426%  3%             pass
IR drop, VSS over both levels  0.233% + 1.173% = 1.406%  3%             pass
=============================  ========================  =============  ======

At FF the clock reached its registers with 307.8 ps of insertion and
77.1 ps of skew. The plain channels measured 6.264 um between partitions,
9.936 um at the west edge, 10.152 um at the east edge and 5.940 um at the
north and south edges. The spine is 70.200 um high. The top's own drop
was 1.149% on VDD and 1.173% on VSS, each at a partition's supply pins,
and the partition's own drop 0.276% and 0.233%.

4. Flat timing
--------------

Every negative slack lies on a path from or to a top-level port. Paths
between registers meet both corners, those that cross the partition
boundary too, as the worst slack of each kind of path shows.

====  ======  =====  =========  ========  ======  =======
Mode  Corner  Side   Registers  Boundary  Inputs  Outputs
====  ======  =====  =========  ========  ======  =======
func  SS      setup  +24.0      +24.0     +142.4  -85.4
func  FF      hold   +9.7       +23.9     -10.6   +42.2
====  ======  =====  =========  ========  ======  =======

The worst path between registers runs from
``u_crossbar.outcome_valid[3]`` into ``u_port3/u_queue_store.read_ptr_q``.
The failing setup paths end at ``axi_awaddr``, and the failing hold paths
start at ``scan_in[32]`` and ``axi_rdata``. The worst of them reads::

       1.3  447.4 ^ u_spill.write_address[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
       6.0  990.5 ^ axi_awaddr[5] (out)
       5.1 1434.2 ^ u_port2/u_backoff.g_refill_entry[2].entry_q[70]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       3.9 1405.1   clock reconvergence pessimism
    -500.0  905.1   output external delay
            -85.4   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). Flat, that mean is taken over all 47,175 ``clk``
registers and lies at 351.1 ps, against 404.4 ps over the top's own
registers, which is what the top's sign-off run takes. The reference
thus moves 53 ps earlier at SS and 30 ps at FF, which takes that much
from the output and input paths. The top's sign-off run read +22.5 ps
on ``axi_awaddr[5]`` and +18.7 ps of hold on ``scan_in[32]``. The hold
figures differ by about the 30 ps of the mean alone. At setup a further
55 ps comes from the timers. The layout tool takes the early arrival at
the reference register for an output's setup check (323.2 ps here), with
reconvergence credit, where OpenROAD takes the late arrival (378.9 ps)
without it.

5. Clock skew
-------------

The table below gives the mean arrival at SS of each group of registers.

======================  ==============
Registers               Mean (ps)
======================  ==============
Top's own, 6,151        404.4
``u_port3`` (earliest)  327.5
``u_port5`` (latest)    370.9
SRAM clock pins         371.9 to 415.3
======================  ==============

The skew of 100.3 ps runs from ``u_port3``'s look-ahead registers to
``u_spill.g_buffer[1].entry_flit[95]``. The top's leaf trees stand about
60 ps after the mean of the partitions, where the clock budget of the
Message Buffer Manager Specification (section 7) allows 20 ps. The partitions' own means spread by 43 ps
over the trunk, against 20 ps. Ports 1 and 5 are the latest and ports 3
and 7 the earliest. Each partition keeps the 25.2 ps of skew that its
own sign-off run reported.

6. Failure tests
----------------

Each check was made to fail once on a bad input, made from copies of
the flow's or the sign-off's outputs, as listed below. Every one ended
with a non-zero exit and a ``FAIL`` line.

====================  =============================================  ===================================================
Check                 Bad input                                      Message
====================  =============================================  ===================================================
``hier-timing``       Top parasitics pointed at a missing file       input HIER_TOP_SPEF is missing or unreadable
``hier-timing``       Top netlist given as the partition netlist     u_port0 holds no cells, so its netlist did not link
``hier-timing``       Session summary without its last line          slack.tsv lacks end
``hier-clock``        Arrivals of ``u_port7`` removed                clk reaches 7 partitions and 28 SRAMs
``hier-clock``        One ``pclk`` register 200 ps late              pclk: skew 201.1 ps is above 100 ps
``vt-mix``            Top netlist given as the partition netlist     has no instances in module mbm_port
``vt-mix``            Cells renamed to an unknown threshold voltage  cells of no threshold voltage
``vt-mix``            Partition's RVT cells renamed SLVT             SLVT share 94.40% is above 28%
``port-utilization``  Report without the placement check             has no placement figure utilisation_pct
``port-utilization``  Utilization set to 52.4%                       52.40% is outside 55 to 56%
``top-channels``      ``u_port0`` moved 5 um east in the DEF         west edge to u_port0: 14.936 um is above 12 um
``top-channels``      Partition LEF missing                          cannot read the LEF
``ir-split``          Top report without the ``ir`` check            has no ir check
``ir-split``          Top VDD drop set to 2.9%                       VDD: 3.176% over both levels is above 3%
``target-checks``     No top sign-off output                         vt, channels and ir fail, utilization passes
====================  =============================================  ===================================================

The flat timing and clock checks also failed on the real inputs, on the
misses of sections 4 and 5.

7. Not checked
--------------

The sum of the drops adds the worst point of each level, wherever the
two lie, so it is an upper bound. The ``shift`` mode's clock arrivals are
written but not judged. The SRAM timing rests on its typical-only view
and is an estimate. Registers clocked on the falling edge would be read
at the wrong edge, and the design has none.

8. Second run
-------------

The partition clock pins were then balanced after the top's tree
(``runs/mbm_top_signoff.rst``), and the checks were run again with
``make -k hier-checks`` on the outputs of the top's second whole sign-off
run, which gave ``SIGNOFF PASS mbm_top``. The partition's outputs were
those of section 2. The new top files begin with 8ebdedc12088
(``layout/final.v``), 688dc9f59a53 (``parasitics/SS.spef``) and
3d96771d4a16 (``report.json``). Every check passed, as listed below.

=============================  ========================  =============  ======
Target                         Figure                    Limit          Result
=============================  ========================  =============  ======
Flat setup, ``func`` SS        +46.9 ps                  0              pass
Flat hold, ``func`` FF         +0.7 ps                   0              pass
Flat setup, ``shift`` SS       +223.6 ps                 0              pass
Flat hold, ``shift`` FF        +0.7 ps                   0              pass
Insertion, ``clk`` SS          471.8 ps                  595 ps         pass
Skew, ``clk`` SS               79.5 ps                   100 ps         pass
Insertion, ``pclk`` SS         194.0 ps                  595 ps         pass
Skew, ``pclk`` SS              3.6 ps                    100 ps         pass
SLVT, ``mbm_port``             2.71% of 23,947 cells     28%            pass
SLVT, top's own cells          5.56% of 37,735 cells     28%            pass
SLVT, chip                     3.18% of 229,311 cells    28%            pass
Partition utilization          55.73%                    55.0 to 56.0%  pass
Widest plain channel           10.152 um (east edge)     12 um          pass
IR drop, VDD over both levels  0.276% + 1.149% = 1.426%  3%             pass
IR drop, VSS over both levels  0.233% + 1.173% = 1.406%  3%             pass
=============================  ========================  =============  ======

The partitions' registers now sit at means of 379.5 to 393.2 ps at SS and
the top's own at 411.0 ps, so the mean over all registers moved to
389.6 ps and the port budgets lost less to the flat reference. The skew
runs from ``u_spill.read_hold_data[14]`` (360.9 ps) to the clock pin of an
SRAM in ``u_port0`` (440.4 ps). At FF the insertion was 327.4 ps and the
skew 75.1 ps. The worst flat setup path ends at ``axi_awaddr[12]`` and the
worst flat hold path runs from ``axi_rdata`` into
``u_spill.read_hold_data[48]`` with 0.7 ps at FF. The flat timing also
found the +1.1 ps hold of the top's sign-off on the spill engine's
write-track scan path.

9. Revision B
-------------

``make revb-checks`` runs the same checks on the sign-off runs of
``mbm_port_revb`` and ``mbm_top_revb``, with the revision B constraints
of the top. The first run, on the top with only the AXI4 repeaters,
failed flat timing with -23.3 ps at 11 dispatch outputs, which the top's
sign-off read at +55.7 ps. The cause and the sizing of those paths are
recorded in ``runs/mbm_top_revb.rst``, section 5. The second run, on the
layout with the sized paths, passed every check.

=============================  ========================  =============  ======
Target                         Figure                    Limit          Result
=============================  ========================  =============  ======
Flat setup, ``func`` SS        +4.2 ps                   0              pass
Flat hold, ``func`` FF         +1.6 ps                   0              pass
Flat setup, ``shift`` SS       +223.9 ps                 0              pass
Flat hold, ``shift`` FF        +1.6 ps                   0              pass
Insertion, ``clk`` SS          472.7 ps                  595 ps         pass
Skew, ``clk`` SS               78.7 ps                   100 ps         pass
Insertion, ``pclk`` SS         195.5 ps                  595 ps         pass
Skew, ``pclk`` SS              3.3 ps                    100 ps         pass
SLVT, top's own cells          5.47% of 38,383 cells     28%            pass
SLVT, chip                     3.17% of 229,959 cells    28%            pass
Partition utilization          55.73%                    55.0 to 56.0%  pass
Widest plain channel           10.152 um (east edge)     12 um          pass
IR drop, VDD over both levels  0.276% + 1.149% = 1.426%  3%             pass
IR drop, VSS over both levels  0.233% + 1.173% = 1.406%  3%             pass
=============================  ========================  =============  ======

The worst flat setup path now ends at ``axi_araddr[16]``, which the top's
sign-off reads at +76.1 ps, so the flat reference again costs 72 ps.
Every dispatch output has at least the +4.2 ps of that worst output.

