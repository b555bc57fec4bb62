# ------------------------------------------------------------------
# eq_netlist.tcl : stitched netlist for the equivalence check
# ------------------------------------------------------------------

read_db $::env(STAGE_ODB)

# The RTL ties scan_out low, so the chain ends are taken off both sides of
# the comparison.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
