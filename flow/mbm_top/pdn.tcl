# ------------------------------------------------------------------
# pdn.tcl : top power grid on M7 to M9
# ------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Spine grid
# ------------------------------------------------------------------

# Rails of the top's rows join the M9 straps through M3 straps under
# them and narrow M8 straps across the spine. A stack on every rail
# under each M9 strap, as first built, took one M4 and one M6 track in
# eight at every strap, and 93% of the global route's overflow stood in
# those columns. The M3 straps gather the rails, so the stacks through
# M4 to M7 stand only at the M8 straps, one in ten rails.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 3.11 -pitch 21.6 -offset 4.755
add_pdn_stripe -grid top -layer M8 -width 0.4 -spacing 2.3 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}

# One row of cuts keeps the pads of the stacks on M4 and M6 to a single
# track, and the 78 nm pitch keeps the V6 cuts 45 nm apart.
add_pdn_connect -grid top -layers {M3 M8} -cut_pitch {0.078 0.078} -max_rows 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# Partition grid
# ------------------------------------------------------------------

# Each partition brings VDD and VSS on M6 straps. M7 straps over it carry
# them up to M8 and are the only supply wires on M7.
define_pdn_grid -name partitions -macro -cells mbm_port -voltage_domains CORE \
    -halo {0.0 0.0 0.0 0.0}

add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# M6 to M7 vias at the platform's default pitch stand closer than the V6
# spacing rule allows, and M8 to M9 vias break the GDS wire rule.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}
