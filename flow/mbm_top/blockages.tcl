# ------------------------------------------------------------------
# blockages.tcl : M7 signal keep-out over ports 6 and 7
# ------------------------------------------------------------------

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::blockage_dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]

proc to_dbu {values} {
    lmap value $values { expr {round($value * $::blockage_dbu)} }
}

# ------------------------------------------------------------------
# M7 over ports 6 and 7
# ------------------------------------------------------------------

# The revised AXI4 route to the south edge runs on M7 over ports 6 and 7,
# so signal wires are kept off it there. The keep-out is cut around the
# M7 supply straps, which would otherwise read as shorts against it.
set gap [expr {round(0.064 * $::blockage_dbu)}]
set keepouts 0
foreach area $floorplan_m7_keepout {
    lassign [to_dbu $area] x1 y1 x2 y2
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne $m7} {
                    continue
                }
                if {[$wire xMax] <= $x1 || [$wire xMin] >= $x2 || [$wire yMax] <= $y1 || [$wire yMin] >= $y2} {
                    continue
                }
                lappend straps [list [expr {[$wire xMin] - $gap}] [expr {[$wire xMax] + $gap}]]
            }
        }
    }
    set left $x1
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap low high
        if {$low > $left} {
            odb::dbObstruction_create $block $m7 $left $y1 $low $y2
            incr keepouts
        }
        set left [expr {max($left, $high)}]
    }
    if {$left < $x2} {
        odb::dbObstruction_create $block $m7 $left $y1 $x2 $y2
        incr keepouts
    }
}
if {$keepouts == 0} {
    utl::error FLW 231 "no M7 keep-out was made"
}
puts "M7 keep-out: $keepouts pieces over ports 6 and 7"
