# ------------------------------------------------------------------
# pins.tcl : top-level pins at the generated positions
# ------------------------------------------------------------------

source $::env(FLOORPLAN_PLAN)

foreach pin $floorplan_pins {
    lassign $pin name edge layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size $floorplan_pin_size -force_to_die_boundary
}

# Every port must have a position
set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 201 "pins without a position: [lrange $unplaced 0 9]"
}
