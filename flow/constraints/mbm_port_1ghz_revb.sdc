# ------------------------------------------------------------------
# mbm_port_1ghz_revb.sdc : port partition revision B, 1 GHz grade
# ------------------------------------------------------------------
# Times in ps. Modes, clocks, loads and every other budget are those of
# the grade's revision A, and SIGNOFF_MODE selects the mode in the same
# way.

source [file join [file dirname [file normalize [info script]]] mbm_port_1ghz.sdc]

# ==================================================================
# Link edge
# ==================================================================

# The revised chip floorplan moves the link ingress input delay at the die
# pins from 500 to 610 ps. The partition adds the same 40 ps for the top's
# port buffer and wire as revision A, so its link inputs take 650 ps. The
# egress credit input shares the budget of the other link inputs.
set_input_delay {*}$outside -max 650 $link_inputs
