# ------------------------------------------------------------------
# cts_post.tcl : repair after the tree, 1 GHz grade
# ------------------------------------------------------------------

# The 900 MHz hook hangs the SRAMs on the register tree, reads the
# constraints again and repairs at both corners. The grade wraps its
# repair in two steps of its own, so that the partition stays in its
# utilization band:
# - setup misses are first closed by threshold swaps alone, which cost
#   no area, before the stock repair may size up or buffer;
# - after the repair, cells on paths with slack above GRADE_RECOVER_MARGIN
#   are sized down path by path, whatever the worst slack of the level.
rename repair_timing_helper stock_repair_timing_helper

proc repair_timing_helper {args} {
    set margin $::env(GRADE_VT_MARGIN)
    log_cmd repair_timing -setup -sequence vt_swap -setup_margin $margin -verbose
    stock_repair_timing_helper {*}$args

    set before [rsz::design_area]
    log_cmd repair_timing -recover_power 100 -skip_vt_swap -setup_margin $::env(GRADE_RECOVER_MARGIN)
    set after [rsz::design_area]
    puts [format "area recovery: %.1f um2 of cells given back, %.1f um2 left" \
              [expr {($before - $after) * 1e12}] [expr {$after * 1e12}]]
}

source [file join [file dirname [file normalize [info script]]] .. mbm_port cts_post.tcl]
