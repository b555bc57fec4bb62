# ------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the
# constraints can only read once the tree stands.
set ::clock_tree_built 1
source $::env(MBM_TOP_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Partition clock pins
# ------------------------------------------------------------------

# The leaf trees reach the outer partitions' clock pins up to 40 ps
# before the inner ones, and the registers inside a partition follow
# its pin by 137 to 163 ps. Across the hierarchy that spread adds to the
# top's own, so each early pin gets LVT buffers in front of it until it
# is within CLOCK_PARTITION_WINDOW of the target at the slow corner, or
# until one more buffer would leave it farther from the target.
#
# The target is the latest pin, but no earlier than CLOCK_PARTITION_LEAD
# before the mean arrival at the top's own registers. On the 46 um spine
# the trunk reaches the pins sooner than the top's leaves reach their
# registers, and without the lead the partitions' registers came 47 ps
# ahead of the top's on average and the skew over the hierarchy read
# 100.6 ps.
proc partition_pin_arrival {inst} {
    sta::redirect_string_begin
    report_checks -from [get_pins $inst/clk] -path_delay max -corner slow \
        -format full_clock_expanded -digits 2
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[string match "*$inst/clk (mbm_port)*" $line]} {
            return [lindex $line end-3]
        }
    }
    utl::error FLW 272 "no clock arrival found at $inst/clk"
}

set partitions [lsort [lmap inst [get_cells -quiet -filter "ref_name == mbm_port" u_port*] { get_full_name $inst }]]
if {[llength $partitions] != 8} {
    utl::error FLW 273 "expected eight partitions, found [llength $partitions]"
}
set arrivals [dict create]
foreach inst $partitions {
    dict set arrivals $inst [partition_pin_arrival $inst]
}
set top_mean [mean_clock_arrival clk slow]
set latest [tcl::mathfunc::max {*}[dict values $arrivals] [expr {$top_mean - $::env(CLOCK_PARTITION_LEAD)}]]
puts [format "partition clock target: %.1f ps at SS, top registers' mean %.1f ps" $latest $top_mean]
set window $::env(CLOCK_PARTITION_WINDOW)
set balance_cells {}
foreach inst $partitions {
    set count 0
    while {[dict get $arrivals $inst] < $latest - $window && $count < 4} {
        # A buffer and its wire add 15 to 35 ps. One that would leave the
        # pin farther from the latest than before is taken back.
        set before [dict get $arrivals $inst]
        begin_trial
        set name clk_balance_[string map {u_ {}} $inst]_$count
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_PARTITION_CELL) \
            -load_pins [get_pins $inst/clk] -buffer_name $name -net_name ${name}_net]
        estimate_parasitics -placement
        set after [partition_pin_arrival $inst]
        if {abs($after - $latest) >= abs($latest - $before)} {
            end_trial -undo
            break
        }
        end_trial -keep
        lappend balance_cells [$buffer getName]
        dict set arrivals $inst $after
        incr count
    }
    puts [format "partition clock pin %s: %.1f ps at SS, %d balance buffers" \
        $inst [dict get $arrivals $inst] $count]
}
if {[llength $balance_cells]} {
    detailed_placement
    set_dont_touch [get_cells $balance_cells]
    source $::env(MBM_TOP_SDC)
    estimate_parasitics -placement
}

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
