# ------------------------------------------------------------------
# grt_pre.tcl : routing reserve of the partition's top layer
# ------------------------------------------------------------------

# M6 holds no cell pins, so it keeps 20% of its tracks in reserve against
# 25% below it. At 25% the write data of each bank, which crosses the
# neighbouring macro on M6, overflowed by one track where it steps down at
# the macro edges, with free tracks left in every gcell.
set_global_routing_layer_adjustment M6 0.20
