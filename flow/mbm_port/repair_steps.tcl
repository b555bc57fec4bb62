# ------------------------------------------------------------------
# repair_steps.tcl : threshold swaps first, then area recovery
# ------------------------------------------------------------------

# The stock repair of the flow is wrapped in two steps of the project's
# own, so that the partition stays in its utilization band:
# - setup misses are first closed by threshold swaps alone, which cost
#   no area, before the stock repair may size up or buffer;
# - after the repair, where PORT_RECOVER is 1, the slack beyond
#   PORT_RECOVER_MARGIN is spent on area path by path, whatever the worst
#   slack of the level.
source [file join [file dirname [file normalize [info script]]] area_recovery.tcl]

if {![llength [info commands stock_repair_timing_helper]]} {
    rename repair_timing_helper stock_repair_timing_helper
}

proc repair_timing_helper {args} {
    set margin $::env(PORT_VT_MARGIN)
    log_cmd repair_timing -setup -sequence vt_swap -setup_margin $margin -verbose
    stock_repair_timing_helper {*}$args

    # repair_timing -recover_power and a setup repair with the slack spent
    # on area gave nothing back here, so the partition sizes down on its own
    # where its band needs it (PORT_RECOVER).
    if {$::env(PORT_RECOVER)} {
        area_recovery $::env(PORT_RECOVER_MARGIN) $::env(PORT_RECOVER_SLEW)
    }
    detailed_placement
}
