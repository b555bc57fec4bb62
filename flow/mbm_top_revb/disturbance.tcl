# ------------------------------------------------------------------
# disturbance.tcl : cells added, removed, resized and moved
# ------------------------------------------------------------------

# Cells of the start layout, fillers left out, one a line
proc write_start_cells {path} {
    set file [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        puts $file [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    close $file
}

# Counts against the start, with the share of start cells added or moved
proc report_disturbance {path stage} {
    set start [dict create]
    set file [open $path r]
    while {[gets $file line] >= 0} {
        dict set start [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    if {[dict size $start] == 0} {
        utl::error FLW 341 "no start cells in $path"
    }
    set added 0
    set resized 0
    set moved 0
    set seen 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $start $name]} {
            incr added
            continue
        }
        incr seen
        lassign [dict get $start $name] was_master x y orient
        if {$was_master ne [$master getName]} {
            incr resized
        }
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    set removed [expr {[dict size $start] - $seen}]
    set share [expr {100.0 * ($added + $moved) / [dict size $start]}]
    puts [format "disturbance %s: %d added, %d removed, %d resized, %d moved, %.2f%% of %d cells added or moved" \
        $stage $added $removed $resized $moved $share [dict size $start]]
}
