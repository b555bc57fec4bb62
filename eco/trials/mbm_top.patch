# ------------------------------------------------------------------
# mbm_top.patch : trial, an arbiter net through two spare inverters
# ------------------------------------------------------------------

# Net _05270_ (QN of the age matrix register u_arbiter.main_older[44])
# to its three functional loads, 2.4 um from the small cluster a1, with
# 495 ps of setup slack at SS. The scan input of the next register in
# the chain stays on the register's own net.
net    eco_05270_inverted
net    eco_05270_restored
spare  spare_a1_inv0    A=_05270_             Y=eco_05270_inverted
spare  spare_a1_inv1    A=eco_05270_inverted  Y=eco_05270_restored
pin    _22644_          B                     eco_05270_restored
pin    _22219_          A3                    eco_05270_restored
pin    _22219_          A2                    eco_05270_restored
