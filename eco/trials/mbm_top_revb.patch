# ------------------------------------------------------------------
# mbm_top_revb.patch : trial, an arbiter net through two spare inverters
# ------------------------------------------------------------------

# Written for the netlist of revision B. Net _05270_ (QN of the age
# matrix register u_arbiter.main_older[44]) has the same driver and loads
# there as in revision A, and its cells stand in the same places, 2.4 um
# from the small cluster a1. The scan input of the next register in the
# chain stays on the register's own net.
net    eco_05270_inverted
net    eco_05270_restored
spare  spare_a1_inv0    A=_05270_             Y=eco_05270_inverted
spare  spare_a1_inv1    A=eco_05270_inverted  Y=eco_05270_restored
pin    _22644_          B                     eco_05270_restored
pin    _22219_          A3                    eco_05270_restored
pin    _22219_          A2                    eco_05270_restored
