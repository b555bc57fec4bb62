# ------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of a hardened level
# ------------------------------------------------------------------

# Inputs
set top       $::env(SYNTH_TOP)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)
set stages    $::env(SYNTH_STAGES)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Slow corner only, LVT first so that it sets the flops and buffers, with
# the SRAM view last because the first file sets the time unit.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# Registers
# Keep every register of the source so that the sign-off register match and
# the scan chain count follow the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_slang -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Clock gates
# An ICG whose enable is tied high would be swept, so every instantiated
# gate is held by name.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Constraints
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis
file mkdir $stages $reports
synthesize -effort medium -stages $stages

# Reports
report_results
report_cell_usage -flat
report_checks -path_count 20 -digits 1 > $reports/synth_paths.rpt
report_wns -digits 1
report_tns -digits 1

# Netlist
write_netlist -flat $netlist
