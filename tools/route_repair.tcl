# ------------------------------------------------------------------
# route_repair.tcl : laypnr timing repair on the routed layout
# ------------------------------------------------------------------

# One more round of repair on extracted wires, with the changed nets routed
# again by the router.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
