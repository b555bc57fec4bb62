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

# Rails of the top's rows join M3 straps every 10.8 um of each net, which
# join narrow M8 straps every 1.35 um, which cross the M9 straps. The
# stacks through M4 to M7 are one cut tall and two wide. A stack of eight
# cuts on every rail under each M9 strap, as first built, blocked the
# horizontal tracks there, and 93% of the global route's overflow stood
# in those columns. Wider M3 straps left shorts on M2 beside them, and
# fewer cuts raised the static drop to 2.1%.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.162 -spacing 3.038 -pitch 10.8 -offset 4.719
add_pdn_stripe -grid top -layer M8 -width 0.4 -spacing 0.275 -pitch 1.35 -offset 1.0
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
