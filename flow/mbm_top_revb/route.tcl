# ------------------------------------------------------------------
# route.tcl : detailed route of the changed nets
# ------------------------------------------------------------------

set eco_dir [file dirname [info script]]
source $eco_dir/load.tcl
source $eco_dir/port_slack.tcl
source $eco_dir/disturbance.tcl

# The router keeps the wires of revision A and routes the nets that the
# ECO left with guides alone.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_4_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_4_antennas.log

report_disturbance $::env(RESULTS_DIR)/eco_start_cells.txt eco_4_route
write_db $::env(RESULTS_DIR)/eco_4_route.odb

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco_4_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_4_route.spef
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

port_slack $::env(REPORT) eco_4_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns
report_tns
report_worst_slack -min
