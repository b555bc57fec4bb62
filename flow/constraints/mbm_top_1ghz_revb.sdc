# ------------------------------------------------------------------
# mbm_top_1ghz_revb.sdc : revision B budgets, 1 GHz grade
# ------------------------------------------------------------------

# Times in ps. Revision B keeps every clock, mode, derate, driver, load
# and exception of the grade's revision A, and changes two port budgets.

source [file join [file dirname [info script]] mbm_top_1ghz.sdc]

set core_outside [at_mean_arrival clk]

# ------------------------------------------------------------------
# Link ingress
# ------------------------------------------------------------------

# In the revised chip floorplan the path from the link layer to the
# flit, valid and ready pins takes 610 ps of the cycle, 110 ps more than
# in revision A. The egress credit input keeps its budget.
set link_ingress [get_ports {link*_rx_flit[*] link*_rx_valid link*_rx_ready}]

set_input_delay {*}$core_outside -max 610 $link_ingress
set_input_delay {*}$core_outside -min 0   $link_ingress

# ------------------------------------------------------------------
# Dispatch
# ------------------------------------------------------------------

# In the revised chip floorplan the path from the dispatch valid and flit
# pins to the protocol engine takes 555 ps of the cycle, 110 ps more than
# in revision A. The ready, block and release inputs keep their budget.
set dispatch_outputs [get_ports {dispatch_req_valid dispatch_req_flit[*] dispatch_rsp_valid dispatch_rsp_flit[*]}]

set_output_delay {*}$core_outside -max 555 $dispatch_outputs
set_output_delay {*}$core_outside -min 0   $dispatch_outputs
