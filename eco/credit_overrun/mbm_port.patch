# ------------------------------------------------------------------
# mbm_port.patch : credit-drop pulse on spare_out[0]
# ------------------------------------------------------------------

# A flit dropped for want of credit: the D of the flit-error pulse
# (_16990_, which holds the reset) and a network other than 3. The
# network field is taken from the copies that feed the store's write
# data (net3747 is bit 0 and net1098 bit 1, both true), because a load
# on the field's own flops slows the accept path. The gates are those of
# cluster c02, by the credit logic.
net    eco_network_not_3
net    eco_credit_drop_next_n
spare  spare_c02_nand0  A=net1098    B=net3747            Y=eco_network_not_3
spare  spare_c02_nand1  A=_16990_    B=eco_network_not_3  Y=eco_credit_drop_next_n

# Pulse flop and output buffer of cluster c07, 22 um from the pin. The
# flop has only QN, so its D takes the inverse of the pulse.
spare  spare_c07_flop0  D=eco_credit_drop_next_n
spare  spare_c07_buf0   A=scan_link_19072     Y=spare_out[0]

# The port leaves its tie cell
open   _29087__5        L
