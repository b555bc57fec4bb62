# ------------------------------------------------------------------
# route_post.tcl : top level after detailed routing
# ------------------------------------------------------------------

# The spare flops' clocks are moved first (spare_clock.tcl), and then the
# routed repair of every level runs (ROUTE_REPAIR_TCL), which also mends
# hold on the scan paths through the moved flops.
source [file join [file dirname [info script]] spare_clock.tcl]
source $::env(ROUTE_REPAIR_TCL)
