# ------------------------------------------------------------------
# report_timing.tcl : slow-corner timing of a saved layout stage
# ------------------------------------------------------------------

foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_ODB)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]

# Summary
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $report [format "%-24s %s" stage [file rootname [file tail $::env(STAGE_ODB)]]]
puts $report [format "%-24s %.1f" setup_wns_ps [worst_slack -max]]
puts $report [format "%-24s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $report [format "%-24s %.1f" hold_wns_ps [worst_slack -min]]
puts $report [format "%-24s %d" cells $cells]
puts $report [format "%-24s %.1f" cell_area_um2 $area]
close $report

# Worst paths
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1
}
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open $::env(REPORT) a]
puts $report "\n$paths\n$limits"
close $report
