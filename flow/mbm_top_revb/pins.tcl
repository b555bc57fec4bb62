# ------------------------------------------------------------------
# pins.tcl : AXI4 pins to the south edge, then global route
# ------------------------------------------------------------------

set eco_dir [file dirname [info script]]
source $eco_dir/load.tcl
source $eco_dir/port_slack.tcl
source $eco_dir/disturbance.tcl
source $::env(PNR_ESTIMATE_HOOK)
source $::env(FLOORPLAN_PLAN)

set dbu [$block getDbUnitsPerMicron]

write_start_cells $::env(RESULTS_DIR)/eco_start_cells.txt

# Fillers come back after the last legalization
remove_fillers

global_route -start_incremental

# ------------------------------------------------------------------
# M7 over ports 6 and 7
# ------------------------------------------------------------------

# The keep-out of revision A held M7 over ports 6 and 7 free for this
# route. It is removed, so that the AXI4 wires can cross the partitions.
set m7 [[[ord::get_db] getTech] findLayer M7]
set released 0
foreach area $floorplan_m7_keepout {
    lassign [lmap value $area { expr {round($value * $dbu)} }] x1 y1 x2 y2
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7} {
            continue
        }
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            odb::dbObstruction_destroy $obstruction
            incr released
        }
    }
}
if {$released == 0} {
    utl::error FLW 321 "no M7 keep-out found over ports 6 and 7"
}
puts "M7 keep-out: $released pieces removed"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Every pin whose shape lies away from its planned position is placed
# again, and its net loses its wires for the router. Only the AXI4 pins
# may differ from revision A.
lassign $floorplan_pin_size pin_width pin_depth
set moved {}
foreach pin $floorplan_pins {
    lassign $pin name edge layer x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 322 "no port $name"
    }
    set box [$bterm getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set along [expr {$edge in {north south} ? abs($centre_x - $x) : abs($centre_y - $y)}]
    set across [expr {$edge in {north south} ? abs($centre_y - $y) : abs($centre_x - $x)}]
    if {$along < 0.01 && $across < 1.0} {
        continue
    }
    if {![string match axi_* $name]} {
        utl::error FLW 323 "$name stands at [format {%.3f %.3f} $centre_x $centre_y], not at its planned $x $y"
    }
    set net [$bterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set size [expr {$edge in {west east} ? [list $pin_depth $pin_width] : [list $pin_width $pin_depth]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set box [$bterm getBBox]
    set centre [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2.0 / $dbu : ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($centre - ($edge in {north south} ? $x : $y)) > 0.01 || [llength [$bterm getBPins]] != 1} {
        utl::error FLW 325 "$name did not reach $x $y"
    }
    lappend moved $name
}
if {[llength $moved] != [llength [get_ports axi_*]]} {
    utl::error FLW 324 "[llength $moved] pins moved, expected every AXI4 pin"
}
puts "pins: [llength $moved] AXI4 pins moved to the south edge"

write_db $::env(RESULTS_DIR)/eco_1_pins.odb

# ------------------------------------------------------------------
# Global route of the freed nets
# ------------------------------------------------------------------

global_route -end_incremental

estimate_parasitics -global_routing
port_slack $::env(REPORT) eco_2_grt
report_wns
report_tns
report_worst_slack -min
report_disturbance $::env(RESULTS_DIR)/eco_start_cells.txt eco_2_grt

write_db $::env(RESULTS_DIR)/eco_2_grt.odb
