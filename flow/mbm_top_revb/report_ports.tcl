# ------------------------------------------------------------------
# report_ports.tcl : interface slack of a routed top stage
# ------------------------------------------------------------------

set eco_dir [file dirname [info script]]
source $eco_dir/load.tcl
source $eco_dir/port_slack.tcl

# Extracted wires at both corners. The port budgets take the register
# nearest the mean clock arrival as reference, so the constraints are
# read again once the wires are in.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

port_slack $::env(REPORT) $::env(STAGE_NAME)
