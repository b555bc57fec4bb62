# ------------------------------------------------------------------
# views.tcl : abstract and timing view of the routed top
# ------------------------------------------------------------------

# One corner per session, because with several loaded every view takes
# the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_ODB)

# Constraints without drivers, with the budgets from the built tree
# The top's constraints drive every input from a buffer, which the timing
# model would count into each of its arcs. The command is dropped for this
# session, so the chip adds its own driver once.
rename set_driving_cell {}
proc set_driving_cell {args} {}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The timer sees the extracted wires once they are read back from SPEF.
set spef $::env(VIEW_DIR)/mbm_top_$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

write_timing_model -library_name mbm_top_$corner -cell_name mbm_top \
    $::env(VIEW_DIR)/mbm_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mbm_top.lef
}
