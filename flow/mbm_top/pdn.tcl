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

# Rails of the top's rows join the M9 straps through via stacks, because
# the top keeps M3 to M7 for signals. M8 stands only over the partitions,
# since the grid tool takes two parallel layers in a row as a gap.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}

# The stacks under the 1.6 um M9 straps are cut to eight columns at a
# 78 nm pitch, so that their M7 pads stay under the 640 nm width limit and
# their V6 cuts keep the 45 nm spacing.
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch {0.078 0.078} -max_columns 8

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
