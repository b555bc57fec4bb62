# ------------------------------------------------------------------
# area_recovery.tcl : size down cells with slack in hand, path by path
# ------------------------------------------------------------------

# Each logic cell whose worst setup slack is above the margin is tried at
# the next smaller drive of its own function and threshold voltage, and
# kept there only if every path through it still has the margin and its
# output slew stays within the limit. The level's worst slack plays no
# part. Clock, scan, spare, tie and physical cells stay as they are.

proc area_master_parts {name} {
    if {[regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive fast flavor]} {
        return [list $function $drive $fast $flavor]
    }
    return {}
}

proc area_allowed {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# Next smaller drive of the same function and flavour, by lib cell area
proc area_smaller {name} {
    lassign [area_master_parts $name] function drive fast flavor
    set area [get_property [lindex [get_lib_cells */$name] 0] area]
    set best ""
    set best_area 0.0
    foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$flavor] {
        set candidate [get_name $cell]
        if {$candidate eq $name || ![area_allowed $candidate]} {
            continue
        }
        set parts [area_master_parts $candidate]
        if {![llength $parts] || [lindex $parts 0] ne $function} {
            continue
        }
        set candidate_area [get_property $cell area]
        if {$candidate_area < $area && $candidate_area > $best_area} {
            set best $candidate
            set best_area $candidate_area
        }
    }
    return $best
}

proc area_worst_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc area_output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        foreach edge {max_rise max_fall} {
            set slew [get_property $pin slew_$edge]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc area_recovery {margin slew_limit} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]
                || [$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} {
            continue
        }
        set name [$inst getName]
        if {[string match spare_* $name] || [string match clkbuf* $name] || [string match sram_clock* $name]} {
            continue
        }
        set master_name [$master getName]
        if {![llength [area_master_parts $master_name]] || [string match TIE* $master_name]
                || [string match ICG* $master_name]} {
            continue
        }
        set clocked 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked} {
            continue
        }
        set sta_inst [get_cells $name]
        set slack [area_worst_slack $sta_inst]
        if {$slack > $margin} {
            lappend candidates [list $slack $name]
        }
    }

    # Cells with the most slack first, so that the scarce slack of a path
    # goes to the cells that give the most back
    set before [rsz::design_area]
    set kept 0
    set tried 0
    foreach entry [lsort -real -decreasing -index 0 $candidates] {
        set name [lindex $entry 1]
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set smaller [area_smaller $master]
        if {$smaller eq ""} {
            continue
        }
        incr tried
        replace_cell $inst [lindex [get_lib_cells */$smaller] 0]
        if {[area_worst_slack $inst] < $margin || [area_output_slew $inst] > $slew_limit} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
        } else {
            incr kept
        }
    }
    set after [rsz::design_area]
    puts [format "area recovery: %d of %d cells sized down, %.2f um2 given back (margin %.1f ps)" \
              $kept $tried [expr {($before - $after) * 1e12}] $margin]
}
