# ------------------------------------------------------------------
# grt_pre.tcl : routing reserve of the partition's top layer
# ------------------------------------------------------------------

# M6 holds no cell pins, so it keeps 10% of its tracks in reserve against
# 25% below it. A gcell edge has 8.9 M6 tracks and its capacity is rounded
# down, so any reserve from 12% to 21% leaves 7 of them. The write data of
# each bank crosses the neighbouring macro on M6 and overflowed that by one
# track where it steps down at the macro edges, with free tracks left in
# every gcell: at 25% in release 1.0, and at 20% and 15% on five to eight
# edges once the spare clusters moved the placement.
set_global_routing_layer_adjustment M6 0.10

# The repair after global route takes the project's repair steps
source [file join [file dirname [file normalize [info script]]] repair_steps.tcl]
