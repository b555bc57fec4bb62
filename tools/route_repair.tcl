# ------------------------------------------------------------------
# route_repair.tcl : laypnr timing repair on the routed layout
# ------------------------------------------------------------------

# One more round of repair on extracted wires, with the changed nets routed
# again by the router. Where ROUTED_RECOVER is 1, the first round also
# sizes down cells on paths with more than 1% of the period in hand.
set recover {}
if {[info exists ::env(ROUTED_RECOVER)] && $::env(ROUTED_RECOVER)} {
    set recover -recover
}
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$recover \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
