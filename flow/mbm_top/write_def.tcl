# ------------------------------------------------------------------
# write_def.tcl : DEF copy of a saved layout stage
# ------------------------------------------------------------------

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
