# ------------------------------------------------------------------
# pdn.tcl : partition power grid, M1 to M6
# ------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M6 straps are the partition's power pins, where the top's M7 via
# stacks land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# The SRAM supplies are M4 bars across its width, reached from the core
# M5 straps that run over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
