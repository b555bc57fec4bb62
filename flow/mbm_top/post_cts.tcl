# ------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the
# constraints can only read once the tree stands.
set ::clock_tree_built 1
source $::env(MBM_TOP_SDC)
estimate_parasitics -placement

# Tree cells are kept from every later repair, so that each branch stays
# in LVT and the balance holds at both corners.
unset_dont_use $::env(CLOCK_TREE_DONT_USE)
set tree_cells [get_cells -quiet {clk_trunk_* clk_tap* clkbuf_*}]
if {![llength $tree_cells]} {
    utl::error FLW 271 "no clock tree cells found"
}
set_dont_touch $tree_cells
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
