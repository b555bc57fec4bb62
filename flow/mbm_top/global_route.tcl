# ------------------------------------------------------------------
# global_route.tcl : global route of a saved stage for congestion
# ------------------------------------------------------------------

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Layers and adjustment as the flow's routing stage sets them
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M6-M7

# Pin access and rounds as in the flow's routing stage. The route is kept
# even with overflow, so that a crowded stage can be read by region and
# layer.
pin_access
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -guide_file $::env(GUIDE_FILE) \
    -congestion_report_file $::env(CONGESTION_FILE)
