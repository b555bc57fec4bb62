# ------------------------------------------------------------------
# mbm_port.patch : trial, one net through two spare inverters
# ------------------------------------------------------------------

# Net _07674_ (NOR2 _19844_ to three loads, 6.5 um from cluster c07,
# 231 ps of setup slack at SS) through the inverters of c07
net    eco_07674_inverted
net    eco_07674_restored
spare  spare_c07_inv0   A=_07674_             Y=eco_07674_inverted
spare  spare_c07_inv1   A=eco_07674_inverted  Y=eco_07674_restored
pin    _19853_          A1                    eco_07674_restored
pin    _19852_          A                     eco_07674_restored
pin    _19845_          B                     eco_07674_restored

# Spare input 2 wired to a spare gate whose output stays open. Sign-off
# asks for a buffer at every port, so the input enters through a spare
# buffer of the same cluster.
net    eco_spare_in2
spare  spare_c07_buf0   A=spare_in[2]         Y=eco_spare_in2
spare  spare_c07_nand0  A=eco_spare_in2
