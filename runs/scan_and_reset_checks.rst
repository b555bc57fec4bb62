Scan shift, reset and replay checks
===================================

1. Checks
---------

Both checks read the routed netlist of a level (``results/6_final.v``, or
a netlist written from ``results/6_final.odb`` when the flow left none or
an older one). The top is simulated with its eight partitions, each from
the partition's routed netlist. The cells are the kit's RVT simulation
models, repeated for the LVT and SLVT names, and the SRAM is
``tb/fakeram_256x64_model.sv``. The kit models the clock gate, so
``tb/icg_model.sv`` is not needed. Both simulations run in the simulator
in four states, with timing checks off.

The clock tree has no delay in these runs. Flops and latches are given a
clock-to-output delay of 10 ps, because a flop behind more clock buffers
would otherwise take its neighbour's new value in the same edge.

``make scan-check`` first traces every chain in the netlist, from bit c of
``scan_in`` to bit c of ``scan_out``, through buffers and inverters and, at
the top, through the partitions' chains. The trace fails on a chain that
stops, forks or loops, and on any of the rules below.

* Every flop is on exactly one chain. Only the four flops of the top's two
  reset synchronizers (``u_core_reset_sync``, ``u_apb_reset_sync``) are
  allowed off the chains, because their asynchronous clear has no scan
  twin and ``test_mode`` bypasses them.
* No chain holds more than 2,000 flops.
* Every flop of a chain is clocked from one input without inversion:
  ``pclk`` for chain 36 of the top, ``clk`` for all others.
* Chain 4p+c of the top passes chain c of ``u_port<p>`` and nothing else.
* No chain ends on a flop that matches ``_sync.stage1``.
* The SE pin of every scan flop and clock gate is driven from ``scan_en``
  without inversion, and both levels have a ``test_mode`` input.

The simulator then holds ``scan_en`` and ``test_mode`` at 1, drives every
clock input with one 10 ns clock, and shifts a hashed pattern into all
chains at once for the longest chain's length plus 256 cycles. Each
``scan_out`` bit is compared with the bit driven one chain length earlier,
inverted when the trace counted an odd number of inversions. The SDFH scan
flop has only QN, so a chain with an odd number of flops inverts. Every
chain is compared over at least 257 bits.

``make xprop-check`` runs each level from an unknown state. The partition
gets ``rst`` for 16 cycles, then its slot quota of 24 grants and
``link_rx_ready``, and idles for 1,000 cycles at 1.111 ns. The top gets
``rst_n`` low for 16 ``clk`` cycles and ``presetn`` low for 4 ``pclk``
cycles from the start, the link partners raise ready with ``rst_n``, and
it idles for 2,000 ``clk`` cycles with both dispatch channels and the AXI
address and data channels ready. From 10 ``clk`` cycles (4 ``pclk``
cycles) after each release to the end, every control output must be 0 or
1. The list follows the MBM Interface Specification, sections 1 and 12.1:

* partition: ``link_rx_credit``, ``link_tx_valid``, the three
  ``head_*_valid`` and ``head_*_next_valid``, ``head_req_epoch``,
  ``spill_valid``, ``refill_credit``, ``slot_used``, ``slot_return``,
  ``status_flit_error`` and ``status_ring_busy``
* top: ``link<p>_rx_credit`` and ``link<p>_tx_valid`` of all eight ports,
  both dispatch valids, the AXI valids and ready outputs, the fixed AXI
  fields (IDs, lengths, sizes, bursts, ``axi_wstrb``, ``axi_wlast``),
  ``apb_pready`` and ``apb_pslverr``

The run fails if no listed output is unknown at the start, since it would
then prove nothing.

2. Results
----------

Both checks passed at both levels on the routed base databases of the
current flow. The chains found by the trace are listed below. They match
the stitch's own log (``scan chain 32 (clk): 1538 flops``, and so on).

========  ========  =================  ======  =======
Level     Chains    Flops per chain    Clock   Inverts
========  ========  =================  ======  =======
mbm_port  0 to 3    1,281              clk     yes
mbm_top   0 to 31   1,281 (partition)  clk     yes
mbm_top   32 to 34  1,538              clk     no
mbm_top   35        1,535              clk     yes
mbm_top   36        86                 pclk    no
========  ========  =================  ======  =======

The partition has 5,124 flops, all on its chains. The top holds 47,231
flops with its partitions, of which 47,227 are on chains and the four of
the reset synchronizers are off by rule.

The chain parity equals the flop count's in every chain, so no link
holds an inverter. The chain ends are ordinary data flops, for example
``u_egress.request_q[30]`` in the partition and ``u_apb_regs.request_addr[3]``
on the ``pclk`` chain.

The reset runs give the figures below.

========  ===================  ==========================  ===============
Level     Unknown at start     All known from              Samples checked
========  ===================  ==========================  ===============
mbm_port  15 of 15 outputs     cycle 1 of the reset        14,850
mbm_top   25 of 35 outputs     ``clk`` cycle 3 of the      66,100
                               reset, ``pclk`` cycle 2
========  ===================  ==========================  ===============

The ten top outputs known from the start are the fixed AXI fields, which
tie cells drive. The SRAM model returns unknown read data while it is not
enabled, and none of it reached a control output.

The run times below are wall times of each make target, netlist copy
included.

=====================  =========  ==========================================
Target                 Time       Parts
=====================  =========  ==========================================
``scan-check-port``    3.0 s      trace 1.0 s, 1,537 shift cycles in 1 s
``scan-check-top``     6.1 s      trace 2.6 s, 1,794 shift cycles in 2 s
``xprop-check-port``   1.3 s      1,016 cycles
``xprop-check-top``    3.3 s      2,016 ``clk`` cycles, peak memory 640 MB
=====================  =========  ==========================================

The top at full size ran in seconds, so no reduced top was needed.

3. Bad inputs
-------------

Each check was run on copies of the routed netlists with one fault and
failed, exiting 1. The faults were made with ``sed`` on one line of the
copy.

==============================================  ==========================================
Fault                                           Result
==============================================  ==========================================
Partition, SI of one chain flop left open       The trace finds no path on from the flop
                                                before it
Partition, that flop clocked by an added INV    The trace finds chain 2 clocked from
                                                ``clk`` and from inverted ``clk``
Partition, that flop made a falling-edge SDFL   The trace passes and the shift fails with
                                                115 misses on chain 2
Partition, ``link_tx_valid`` left undriven      Reset run fails with 990 unknown samples
Top, a dispatch valid flop without reset        Reset run fails with 17,900 unknown samples
                                                on ``dispatch_req_valid`` and credits
==============================================  ==========================================

The partition flop was ``g_lookahead[0].u_lookahead.entry_q[5][34]``. At
the top, the D input of ``u_crossbar.dispatch_req_valid`` was tied to its
own QN.

Some lines of these runs follow::

    FAIL scan-check: mbm_port: after \g_lookahead[0].u_lookahead.entry_q[4][42]$_DFFE_PP_ the scan path reaches nothing
    MISS chain 2 is clocked from ['clk', 'inverted clk'], not clk alone
    MISS chain 2 cycle 1281: scan_out 1, expected 0
    SCAN FAIL: 115 misses over 1537 shift cycles
    MISS cycle 27: link_tx_valid is 0000000000000000000000000000000z
    MISS cycle 27: dispatch_req_valid is 0000000000000000000000000000000x
    XPROP FAIL: 17900 unknown of 66100 output samples

The rules that no netlist fault reached were shown to fire by changing
the trace's options on the good top netlist. A limit of 1,500 failed
chains 32 to 35, dropping the allowance for the reset synchronizers named
their four flops, a synchronizer pattern that matched
``request_addr[3]`` failed chain 36, and ``pclk`` asked of chain 35 failed
it.

Each check also failed when it could not run: with a build folder that
holds no routed layout (make stops, exit 2), with a simulator command that
does not exist, with a cell that no model defines (compile error, exit 1),
and at a time limit of 1 s on the top.

4. Revision B
-------------

``make revb-checks`` runs the same shift and reset simulations on the
routed netlists of revision B (``build/mbm_port_revb`` and
``build/mbm_top_revb``), whose ECO adds repeaters and resizes cells but
changes no register or chain. Every check passed, with the chains of
revision A::

    PASS scan-check trace: mbm_port, 4 chains, longest 1281
    PASS scan-check trace: mbm_top, 37 chains, longest 1538
    PASS xprop-check mbm_port
    PASS xprop-check mbm_top

5. Seed replay
--------------

``make -f tests/tests.mk replay-check`` runs the bench's ``random`` run
with ``+seed=3`` and ``+seed=11`` on the RTL and on the routed top
netlist with the routed partition netlist, and compares the digest lines
that the bench prints (MBM top-level testbench, section 4). The netlist
form uses the cells and SRAM model of the scan and reset checks. The RTL
form uses the same cell models for its clock gate cell and the same
simulator command, so that both forms share one time scale and start from
the same unknown state. Each run is limited to 600 s.

The check fails when a run fails, stops at its time limit or prints no
well-formed digest line, when the simulator does not start, when the two
forms of one seed differ, and when the two seeds give one digest, which
would show that the seed does not reach the stimulus.

``make -f tests/tests.mk replay-check`` passed in 7 s of wall time, the
netlist runs taking 2.2 s to 3.0 s each. The digests of both forms are
listed below.

====  =======  ==========================  =======================  ========================
Seed  Form     Dispatch                    NAK                      AXI4
====  =======  ==========================  =======================  ========================
3     RTL      2,396 ``9b1f50dd628a8a68``  16 ``5f890dfa2590c276``  716 ``50c99214d438bf2f``
3     Netlist  2,396 ``9b1f50dd628a8a68``  16 ``5f890dfa2590c276``  716 ``50c99214d438bf2f``
11    RTL      2,423 ``316de8282efef2e5``  2 ``b839e4df408468ed``   101 ``f3a31b406648176f``
11    Netlist  2,423 ``316de8282efef2e5``  2 ``b839e4df408468ed``   101 ``f3a31b406648176f``
====  =======  ==========================  =======================  ========================

With revision B (``PORT_BUILD=build/mbm_port_revb``,
``TOP_BUILD=build/mbm_top_revb``, ``TESTS_BUILD`` in its own folder) the
check passed in 7 s with the same digests. Verilator gives the same
digests for both seeds on the RTL (MBM top-level testbench, section 4).
Before the bench fixes of that section, the link partners, the engine and
the memory drew from seed 0 in Verilator whatever ``+seed`` said, and every
run gave other digests there than in the four-state simulator.

The gate-level check of the sign-off command, which runs every sign-off
run in Verilator on the synthesized and the routed netlists from four
starts, gave the digests below against the RTL bench of the same
simulator. At the partition level all 88 netlist runs matched.

=========================  ===========================  ======================  ======================
Top netlist                Runs with the RTL digest     Before the fix          After the fix
=========================  ===========================  ======================  ======================
Routed (``6_final.v``)     All 11 runs, all 4 starts    None differ             None differ
Synthesized                All 11 runs, all 4 starts    ``spill`` differs       None differ
=========================  ===========================  ======================  ======================

In ``spill`` on the synthesized top, the counts and the NAK hash matched
and the dispatch and AXI4 hashes differed, so some transfers left in other
cycles. The likely cause is in the bench. The AXI4 memory model queued the
request that it sends during a refill read straight into the link
partner's queue at the rising edge of ``clk``, where the partner takes its
queue heads, and only ``spill`` makes such requests. Whether the request
left in that cycle or the next then followed the order in which Verilator
scheduled the two blocks, which can change with the netlist it compiles.
The memory now hands the request over at the falling edge. The same rerun
also carried the other bench fixes of that section, and which of them
removed the difference was not isolated.

The check was made to fail with the inputs below, each exiting 1 (make
exit 2). The simulator command was replaced by wrapper scripts outside the
repository that edit the command line or the output of the netlist runs.
The inverter replaced the last buffer before the output in a copy of the
top netlist. Some lines of these runs follow::

    netlist  seed   3    2.8 s  DIGEST dispatch 2353 7ac8f47cffe5fd99 nak 26 e074a8100010f7e3 axi 806 f1506ef939431bf1
    MISS seed 3: the netlist digest differs from the RTL digest
    netlist  seed   3    2.4 s  FAIL 0 digest lines, expected one well-formed line
    MISS two seeds give one digest, so the seed does not reach the stimulus
    netlist  seed   3    4.4 s  FAIL BENCH FAIL dispatch presented: flit corrupted, expected 6f81f9dd435deec1e4040000042a09c4, seen 6f81f9cd435deec1e4040000042a09c4

=========================================  ===================================================================
Input                                      Result
=========================================  ===================================================================
Netlist runs given ``+seed=4``             MISS for both seeds: the netlist digest differs from the RTL digest
NAK hash of the netlist runs changed       The same two misses
Digest line removed from the netlist runs  No well-formed digest line in the netlist runs
Every run given ``+seed=3``                MISS: two seeds give one digest
Inverter on ``dispatch_req_flit[100]``     BENCH FAIL on a corrupted flit in both netlist runs
Simulator command that does not exist      Every run stopped: the simulator did not start
Time limit of 1 s                          Both netlist runs stopped at the time limit
Top build folder without a routed layout   make stops before any run
=========================================  ===================================================================

6. Not checked
--------------

The shift runs without delays, so they prove the chain connections, order
and polarity, not shift timing, which sign-off times in the ``shift`` mode.
No capture cycle is simulated. The reset runs cover one reset sequence
with both resets asserted from the start and no traffic. A reset of one
domain alone, and data outputs such as flits, are not checked here. The
LVT and SLVT cells are assumed to have the function of the RVT models.
The synchronizer rule and the allowance for the reset synchronizers rely
on instance names, and the partition behind a top chain is found by the
number in its instance name.

The replay check compares runs of one simulator only, and covers the
``random`` run and not the directed runs. The comparison of the two
simulators over every run was made by hand and is not part of a check.
