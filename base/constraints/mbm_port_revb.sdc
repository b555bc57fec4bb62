# ------------------------------------------------------------------
# mbm_port_revb.sdc : port partition constraints, revision B
# ------------------------------------------------------------------
# Times in ps. Modes, clocks, loads and every other budget are those of
# revision A, and SIGNOFF_MODE selects the mode in the same way.

source [file join [file dirname [file normalize [info script]]] mbm_port.sdc]

# ==================================================================
# Link edge
# ==================================================================

# The revised chip floorplan moves the link ingress input delay at the die
# pins from 500 to 610 ps. The partition adds the same 40 ps for the top's
# port buffer and wire as before, so its link inputs take 650 ps. The
# partition keeps one budget for all link inputs, and the egress credit
# input gets the tighter figure too, which costs it nothing.
set_input_delay {*}$outside -max 650 $link_inputs
