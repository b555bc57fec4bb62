# ------------------------------------------------------------------
# report_timing.tcl : timing of a top stage at one corner
# ------------------------------------------------------------------

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)

set ::env(SIGNOFF_MODE) func
set routed [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Timing sees the extracted wires only once they are read back from a
# SPEF file. The port budgets take the register nearest the mean clock
# arrival as reference, so the constraints are read again after that,
# as sign-off reads them.
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(REPORT).spef
    read_spef $::env(REPORT).spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

set report $::env(REPORT)
set heading [open $report w]
close $heading

proc section {title} {
    set file [open $::env(REPORT) a]
    puts $file "\n=================================================================="
    puts $file $title
    puts $file "=================================================================="
    close $file
}

# Whole design
section "Worst setup and hold"
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report

# Paths across the partition boundary
set heads   [get_pins -quiet {u_port*/head_*_valid u_port*/head_*_next_valid u_port*/head_req_epoch}]
set grants  [get_pins -quiet {u_port*/grant_*}]
set flits   [get_pins -quiet {u_port*/head_*_flit[*]}]
set slots   [get_pins -quiet {u_port*/slot_grant}]
foreach {title option pins} [list \
        "Head valid to grant"              -from $heads \
        "Grant to the partition pops"      -to   $grants \
        "Head flit to the crossbar slices" -from $flits \
        "Reply slot release to the port"   -to   $slots] {
    section $title
    if {![llength $pins]} {
        utl::error FLW 251 "$title: no partition pins found"
    }
    report_checks -path_delay max $option $pins -fields {fanout cap} -digits 1 >> $report
}

# Clock arrivals, partitions with their own insertion
if {$routed} {
    section "Clock latency and skew, partition insertion included"
    report_clock_latency -include_internal_latency -digits 1 >> $report
    report_clock_skew -include_internal_latency -digits 1 >> $report
    report_clock_skew -hold -include_internal_latency -digits 1 >> $report
}
