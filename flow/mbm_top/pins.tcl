# ------------------------------------------------------------------
# pins.tcl : top-level pins at the generated positions
# ------------------------------------------------------------------

source $::env(FLOORPLAN_PLAN)

# Pins reach into the die along their layer's direction, so those on the
# west and east edges (M4 and M6) are turned. Turned the other way, they
# left the router no access point.
lassign $floorplan_pin_size pin_width pin_depth
foreach pin $floorplan_pins {
    lassign $pin name edge layer x y
    set pin_width [dict get $floorplan_pin_widths $layer]
    set size [expr {$edge in {west east} ? [list $pin_depth $pin_width] : [list $pin_width $pin_depth]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size $size -force_to_die_boundary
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
