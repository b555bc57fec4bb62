# ------------------------------------------------------------------
# legalize.tcl : detailed placement of ECO cells only
# ------------------------------------------------------------------

# Every placed cell outside the changed list is locked for detailed
# placement, so that only new and resized cells move, and is set back to
# PLACED after it. Returns how many cells were held.
proc ::legalize_changed {block changed} {
    set skip [dict create]
    foreach inst $changed {
        dict set skip $inst 1
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $skip $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    return [llength $locked]
}
