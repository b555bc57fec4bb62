# ------------------------------------------------------------------
# eco_wiring.tcl : laypnr wiring check of the patch nets
# ------------------------------------------------------------------

# Every other net is special wiring in the ECO session, so check_wiring
# reads the nets of the patch alone.
set wiring_faults [check_wiring -verbose]
if {$wiring_faults} {
    puts "ECO FAIL check_wiring found $wiring_faults opens or dead ends on the patch nets"
    exit 1
}
