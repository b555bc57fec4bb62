# ------------------------------------------------------------------
# mbm_port_spare_output.patch : trial, spare flop to a spare output
# ------------------------------------------------------------------

# spare_in[1] registered by the flop of cluster c08 and driven out on
# spare_out[1] through the cluster's buffer. The port leaves its tie's
# net for a new one, and the tie's output is left open.
net    eco_trial_out
spare  spare_c08_flop0  D=spare_in[1]
spare  spare_c08_buf0   A=scan_link_19092     Y=eco_trial_out
port   spare_out[1]     eco_trial_out
open   _29088__6        L
