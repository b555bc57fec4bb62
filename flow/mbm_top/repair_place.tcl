# ------------------------------------------------------------------
# repair_place.tcl : setup repair after detailed placement
# ------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Setup only. Hold is repaired once the clock tree gives real latencies,
# because against ideal clocks every path into a partition pin reads as a
# hold miss of the partition's internal clock latency.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

write_db $::env(STAGE_OUT)
