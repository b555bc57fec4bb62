# ------------------------------------------------------------------
# report_timing.tcl : timing of a saved layout stage at one corner
# ------------------------------------------------------------------

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_ODB)

set parasitics $::env(PARASITICS)
set ::env(SIGNOFF_MODE) func
if {$parasitics ne "placement"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# Placed stages get estimates, built trees propagated clocks, and routed
# stages the extracted wires.
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    clock_tree {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    global_route {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    extracted {
        set_propagated_clock [all_clocks]
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    default {
        error "unknown parasitics $parasitics"
    }
}

# Summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used [expr {$used + $size}]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $::env(REPORT) w]
puts $report [format "%-24s %s" stage [file rootname [file tail $::env(STAGE_ODB)]]]
puts $report [format "%-24s %s" corner $::env(TIMING_CORNER)]
puts $report [format "%-24s %s" parasitics $parasitics]
puts $report [format "%-24s %.1f" setup_wns_ps [worst_slack -max]]
puts $report [format "%-24s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $report [format "%-24s %.1f" hold_wns_ps [worst_slack -min]]
puts $report [format "%-24s %.1f" hold_tns_ps [total_negative_slack -min]]
puts $report [format "%-24s %d" cells $cells]
puts $report [format "%-24s %.1f" cell_area_um2 $area]
puts $report [format "%-24s %.2f" utilization_pct [expr {100.0 * $used / $core_area}]]
if {$parasitics ne "placement"} {
    puts $report [format "%-24s %.1f" mean_clock_arrival_ps [mean_clock_arrival clk]]
}
close $report

# Worst paths
with_output_to_variable setup_paths {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1
}
with_output_to_variable hold_paths {
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
}
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
with_output_to_variable skew {
    report_clock_skew -digits 1
}
set report [open $::env(REPORT) a]
puts $report "\n$skew\n$setup_paths\n$hold_paths\n$limits"
close $report
