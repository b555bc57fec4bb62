# ------------------------------------------------------------------
# eco_estimate.tcl : laypnr estimates from the extraction rules
# ------------------------------------------------------------------

# Estimates on global routes then foretell the extracted wires, which
# keeps the repair from buffering against the plain layer values.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
