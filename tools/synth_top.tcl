# ------------------------------------------------------------------
# synth_top.tcl : gatesyn synthesis of mbm_top with partition macros
# ------------------------------------------------------------------

# Inputs
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)
set stages    $::env(SYNTH_STAGES)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Slow corner, LVT first. The partition's timing view comes last because
# the first file sets the time unit.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty $::env(SYNTH_PORT_LIB)

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# The partition is hardened apart, so its RTL is read only for its ports
# and it stays one instance of the view above.
read_rtl -top mbm_top -blackbox mbm_port {*}$::env(SYNTH_RTL)
link_design mbm_top

# Clock gates
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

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
