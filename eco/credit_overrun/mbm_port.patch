# ------------------------------------------------------------------
# mbm_port.patch : credit-drop pulse on spare_out[0]
# ------------------------------------------------------------------

# A flit dropped for want of credit: the D of the flit-error pulse
# (_16990_, which holds the reset) and a network other than 3, from the
# QN of the network field's flops (_00998_ and _00999_). The gates are
# those of cluster c02, by the credit logic.
net    eco_network_not_3
net    eco_credit_drop_next_n
spare  spare_c02_or0    A=_00998_    B=_00999_            Y=eco_network_not_3
spare  spare_c02_nand0  A=_16990_    B=eco_network_not_3  Y=eco_credit_drop_next_n

# Pulse flop and output buffer of cluster c07, 22 um from the pin. The
# flop has only QN, so its D takes the inverse of the pulse.
spare  spare_c07_flop0  D=eco_credit_drop_next_n
spare  spare_c07_buf0   A=scan_link_19072     Y=spare_out[0]

# The port leaves its tie cell
open   _29087__5        L
