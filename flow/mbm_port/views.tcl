# ------------------------------------------------------------------
# views.tcl : abstract and timing view of the routed partition
# ------------------------------------------------------------------

# One corner per session, because with several loaded every view takes
# the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_ODB)

# Constraints without drivers, with the budgets from the built tree
set ::env(SIGNOFF_MODE) func
set ::env(MBM_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_timing_model -library_name mbm_port_$corner -cell_name mbm_port \
    $::env(VIEW_DIR)/mbm_port_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mbm_port.lef
}
