# ------------------------------------------------------------------
# dont_use.tcl : barred cells for the floorplan's timing repair
# ------------------------------------------------------------------

# The stock floorplan step repairs timing before it reads the barred
# list, which let xp cells and hold buffers into the netlist.
set_dont_use $::env(DONT_USE_CELLS)
