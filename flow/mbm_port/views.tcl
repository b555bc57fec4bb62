# ------------------------------------------------------------------
# views.tcl : abstract and timing view of the placed partition
# ------------------------------------------------------------------

# One corner per session, because with several loaded every view takes
# the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_ODB)

set ::env(SIGNOFF_MODE) func
set ::env(MBM_VIEW) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name mbm_port_$corner -cell_name mbm_port \
    $::env(VIEW_DIR)/mbm_port_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mbm_port.lef
}
