# ------------------------------------------------------------------
# mbm_top_1ghz.patch : trial, an arbiter net through two spare inverters
# ------------------------------------------------------------------

# Written for the 1 GHz top netlist of the rebuilt layout (the spine
# sampled for the clusters, the spare flops' clocks in the registers'
# span). Net _05271_ is QN of the age matrix register
# u_arbiter.main_older[44] and goes to three functional loads, 21 to 23 um
# from the small cluster a1. The scan input of the next register in the
# chain stays on the register's own net.
net    eco_05271_inverted
net    eco_05271_restored
spare  spare_a1_inv0    A=_05271_             Y=eco_05271_inverted
spare  spare_a1_inv1    A=eco_05271_inverted  Y=eco_05271_restored
pin    _22709_          A2                    eco_05271_restored
pin    _22709_          A3                    eco_05271_restored
pin    _23209_          A                     eco_05271_restored
