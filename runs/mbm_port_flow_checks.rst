Port partition flow checks
==========================

1. Run
------

``make port-gpl`` was run from an empty ``build/mbm_port``. It synthesizes
the partition, builds the floorplan with the scan swap, places it globally
with the chain stitch, checks it, and proves the stitched netlist equal to
the RTL with ``scan_en`` held at 0 and the scan outputs removed. It took
31.5 s on 4 threads. A second call, after touching the SDC and the layout
settings without changing them, rebuilt nothing in 0.03 s.

2. Results
----------

Every check of the run passed. The table lists them with their figures.

================================  ==============================================
Check                             Result
================================  ==============================================
Constraints, ``func``, ``shift``  Every query matches, ``check_setup`` clean
Macros                            4 in their slots, fixed, no overlap
Supplies                          Every supply pin connected, both grids whole
Utilization                       54.0% (limit 56%, floor 46%)
Keep-outs                         No row in a macro keep-out, 2 mouth blockages
Pins                              832 on their edges, link pins in the middle third
Scan chains                       935, 935, 935, 933 flops, all 3,738 stitched
Layers                            M1 to M6
Equivalence                       Equivalent, 4 SRAMs compared at their pins
================================  ==============================================

Sign-off's early run on ``build/mbm_port/results/3_3_place_gp.def`` passed
its lock, placement (taps), sdc, constrained and exceptions checks on both
modes, with 16,406 timed endpoints and no excepted endpoint, and ended
SIGNOFF PARTIAL.

3. Bad inputs
-------------

Each check was run once on a broken input to see it fail.

A copy of the placed DEF had the east SRAM of bank 1 turned to FS and one
scan input cut. ``check_layout.py`` exited 1::

    scan_chains          [641, 935, 935, 933]
    FAIL macro u_queue_store.g_bank\[1\].u_sram_low.u_ram is FS, its slot bank1_east wants R0
    FAIL chain 0 forks or stops after 641 flops
    FAIL 294 scan flops are on no chain, such as u_backoff.beat_kind_q\[0\]$_SDFF_PP0_
    mbm_port detailed: FAIL

A copy of the SDC named a port ``link_rx_enable`` that does not exist.
``check_gpl.tcl`` exited 1::

    FAIL sdc (func): Error: mbm_port.sdc, 64 get_ports matches nothing: link_rx_enable
    FAIL check_setup (func):
    Warning: There are 294 input ports missing set_input_delay.

An earlier form of that check passed the same SDC, because the query still
matched the other ports of its list. Each pattern is now looked up alone.

4. Not checked
--------------

The supply check of the globally placed layout counts the macros and taps
on the grid. The standard cells are only checked for a connected supply pin
until they are legalized.
