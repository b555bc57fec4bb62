# ------------------------------------------------------------------
# spares.tcl : spare clusters placed after the first placement
# ------------------------------------------------------------------

# Sourced by the scan stitch hook after its global placement, so that the
# spare flops join the chains by location. Hooks run inside a procedure,
# hence the global names.

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_cone_ports $::env(SPARE_CONE_PORTS)

# Cluster contents: kind and master
set ::spare_contents [dict create \
    full {inv INVx1 inv INVx1 buf BUFx2 buf BUFx2 nand NAND2x1 nand NAND2x1
          nor NOR2x1 nor NOR2x1 and AND2x2 or OR2x2 xor XOR2x1 aoi AOI22x1
          aoi AOI22x1 oai OAI22x1 oai OAI22x1 ao AO22x1 flop SDFHx1 flop SDFHx1
          tiehi TIEHIx1 tielo TIELOx1} \
    small {inv INVx2 inv INVx2 buf BUFx2 buf BUFx2 nand NAND2x2 nand NAND2x2
           nor NOR2x2 nor NOR2x2 and AND2x2 or OR2x2 xor XOR2x2 ao AO22x2
           tiehi TIEHIx1 tielo TIELOx1}]
set ::spare_rows_per_cluster [dict create full 3 small 2]

proc spare_um {value} {
    return [format %.3f [expr {double($value) / $::spare_dbu}]]
}

proc spare_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
        return 0
    }
    return [expr {![string match TAPCELL* [$master getName]]}]
}

# ==================================================================
# Placed cells, pins and cones for the cluster points
# ==================================================================

proc spare_cone {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![spare_logic_cell $inst]} {
            continue
        }
        lappend found [$inst getName]
        if {$depth > 1} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[spare_cone [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

set cells_file $::env(RESULTS_DIR)/spare_cells.txt
set handle [open $cells_file w]
foreach inst [$::spare_block getInsts] {
    if {![spare_logic_cell $inst] || [$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    puts $handle "cell [$inst getName] [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
foreach bterm [$::spare_block getBTerms] {
    set box [$bterm getBBox]
    puts $handle "pin [$bterm getName] [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
foreach port $::spare_cone_ports {
    set bterm [$::spare_block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 301 "spare cone port $port not found"
    }
    puts $handle "cone $port [lsort -unique [spare_cone [$bterm getNet] 2]]"
}
close $handle

set clusters_file $::env(RESULTS_DIR)/spare_points.txt
exec python3 $::env(SPARE_CLUSTERS) --level $::env(DESIGN_NAME) --cells $cells_file \
    --plan $::env(SPARE_PLAN) --out $clusters_file >@ stdout

# ==================================================================
# Free row spans
# ==================================================================

# Rows by their y, each with its spans and the intervals already taken
set ::spare_rows [dict create]
foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_taken [dict create]

proc spare_take {xmin ymin xmax ymax} {
    dict for {y spans} $::spare_rows {
        if {$y >= $ymin - 1 && $y < $ymax} {
            dict lappend ::spare_taken $y [list $xmin $xmax]
        }
    }
}

foreach inst [$::spare_block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$::spare_block getBlockages] {
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Supply straps that cross the rows (M3 at the top) are kept clear,
# because the flops and XOR gates have shapes on them, which the
# legalizer's check then rejects.
foreach net [$::spare_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni $::env(SPARE_STRAP_LAYERS)} {
                continue
            }
            spare_take [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
    }
}

proc spare_free {y xmin xmax} {
    if {![dict exists $::spare_rows $y]} {
        return ""
    }
    set orient ""
    foreach span [dict get $::spare_rows $y] {
        lassign $span low high row_orient
        if {$xmin >= $low && $xmax <= $high} {
            set orient $row_orient
        }
    }
    if {$orient eq "" || ![dict exists $::spare_taken $y]} {
        return $orient
    }
    foreach interval [dict get $::spare_taken $y] {
        lassign $interval low high
        if {$xmin < $high && $xmax > $low} {
            return ""
        }
    }
    return $orient
}

# ==================================================================
# Clusters
# ==================================================================

set site [[lindex [$::spare_block getRows] 0] getSite]
set ::spare_site [$site getWidth]
set ::spare_row_height [$site getHeight]
set db [ord::get_db]
set scan_enable [[$::spare_block findBTerm scan_en] getNet]
set placed_file [open $::env(RESULTS_DIR)/spare_clusters.txt w]

# Cells of a cluster are dealt to its rows, widest first, to the row with
# the least width so far.
proc spare_rows_of {kind rows} {
    set widths [lrepeat $rows 0]
    set lines [lrepeat $rows {}]
    set cells {}
    set counts [dict create]
    foreach {function master} [dict get $::spare_contents $kind] {
        set number [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
        dict set counts $function [expr {$number + 1}]
        set lib [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
        if {$lib eq "NULL"} {
            utl::error FLW 302 "spare master $master not found"
        }
        lappend cells [list $function$number $lib [$lib getWidth]]
    }
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        set least 0
        for {set row 1} {$row < $rows} {incr row} {
            if {[lindex $widths $row] < [lindex $widths $least]} {
                set least $row
            }
        }
        lset widths $least [expr {[lindex $widths $least] + [lindex $cell 2]}]
        lset lines $least [concat [lindex $lines $least] [list $cell]]
    }
    return [list $lines [tcl::mathfunc::max {*}$widths]]
}

foreach line [split [string trim [read [set points [open $clusters_file]]]] "\n"] {
    lassign $line name kind clock x y
    set target_x [expr {round($x * $::spare_dbu)}]
    set target_y [expr {round($y * $::spare_dbu)}]

    # Nearest free block of rows, one site clear on each side. Where none
    # is free within 15 um, the cells are spread over three more rows for
    # narrow margins between tap cells, and then the search widens to 30 um.
    set best {}
    set best_cost inf
    set stacked [dict get $::spare_rows_per_cluster $kind]
    set spread [expr {$stacked + 3}]
    foreach {search rows} [list 15 $stacked 15 $spread 30 $stacked 30 $spread] {
        if {$best ne ""} {
            break
        }
        lassign [spare_rows_of $kind $rows] lines width
        set reach [expr {$search * $::spare_dbu}]
        dict for {row_y spans} $::spare_rows {
            if {abs($row_y - $target_y) > $reach} {
                continue
            }
            set first [expr {$target_x - $width / 2}]
            set first [expr {$first - $first % $::spare_site}]
            for {set step 0} {$step * $::spare_site < $reach} {incr step} {
                foreach sign {1 -1} {
                    set left [expr {$first + $sign * $step * $::spare_site}]
                    set centre_x [expr {$left + $width / 2}]
                    set centre_y [expr {$row_y + $rows * $::spare_row_height / 2}]
                    set cost [expr {hypot($centre_x - $target_x, $centre_y - $target_y)}]
                    if {$cost >= $best_cost} {
                        continue
                    }
                    set orients {}
                    for {set row 0} {$row < $rows} {incr row} {
                        set orient [spare_free [expr {$row_y + $row * $::spare_row_height}] \
                            [expr {$left - $::spare_site}] [expr {$left + $width + $::spare_site}]]
                        if {$orient eq ""} {
                            break
                        }
                        lappend orients $orient
                    }
                    if {[llength $orients] == $rows} {
                        set best [list $left $row_y $orients $lines]
                        set best_cost $cost
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 303 "no room for spare cluster $name near $x $y um"
    }
    lassign $best left bottom orients lines
    set rows [llength $lines]

    # Cells, ties and clock
    set low [odb::dbNet_create $::spare_block spare_${name}_lo]
    set instances {}
    for {set row 0} {$row < $rows} {incr row} {
        set at $left
        foreach cell [lindex $lines $row] {
            lassign $cell suffix master cell_width
            set inst [odb::dbInst_create $::spare_block $master spare_${name}_$suffix]
            $inst setOrient [lindex $orients $row]
            $inst setLocation $at [expr {$bottom + $row * $::spare_row_height}]
            $inst setPlacementStatus FIRM
            set at [expr {$at + $cell_width}]
            lappend instances $inst
        }
    }
    spare_take [expr {$left - $::spare_site}] $bottom [expr {$left + $width + $::spare_site}] \
        [expr {$bottom + $rows * $::spare_row_height}]

    foreach inst $instances {
        set function [regsub {\d+$} [lindex [split [$inst getName] _] end] ""]
        switch $function {
            tielo {
                [$inst findITerm L] connect $low
            }
            tiehi {
            }
            flop {
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect [[$::spare_block findBTerm $clock] getNet]
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
            }
        }
        if {$function ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    puts $placed_file "$name $kind $clock $x $y [spare_um [expr {$left + $width / 2}]] \
        [spare_um [expr {$bottom + $rows * $::spare_row_height / 2}]] [llength $instances]"
}
close $points
close $placed_file
global_connect
puts "spares: [llength [split [string trim [read [set counted [open $::env(RESULTS_DIR)/spare_clusters.txt]]]] "\n"]] clusters placed"
close $counted
