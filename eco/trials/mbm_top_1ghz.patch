# ------------------------------------------------------------------
# mbm_top_1ghz.patch : trial, an arbiter net through two spare inverters
# ------------------------------------------------------------------

# Written for the 1 GHz top netlist. Net _05271_ is QN of the age matrix
# register u_arbiter.main_older[44] and goes to four functional loads,
# 4 to 7 um from the small cluster a1. The scan input of the next
# register in the chain stays on the register's own net.
net    eco_05271_inverted
net    eco_05271_restored
spare  spare_a1_inv0    A=_05271_             Y=eco_05271_inverted
spare  spare_a1_inv1    A=eco_05271_inverted  Y=eco_05271_restored
pin    _22272_          A2                    eco_05271_restored
pin    _22272_          A3                    eco_05271_restored
pin    _22765_          B2                    eco_05271_restored
pin    _29378_          B3                    eco_05271_restored
