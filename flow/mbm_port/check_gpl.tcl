# ------------------------------------------------------------------
# check_gpl.tcl : constraints, macros and supplies after placement
# ------------------------------------------------------------------

foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_ODB)
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set failures {}

# ==================================================================
# Constraints
# ==================================================================

# Queries that match nothing
# Each query of the SDC is wrapped, and every pattern it names is looked
# up alone, so that one empty pattern in a list stops the read instead of
# leaving a warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [format {
        set found [::checked_%1$s {*}$args]
        set patterns [lindex $args end]
        if {[llength $args] == 0 || "-quiet" in $args || [string match -* $patterns]
            || [lindex $args end-1] in {-filter -of_objects}} {
            return $found
        }
        foreach pattern $patterns {
            if {[llength [::checked_%1$s {*}[lrange $args 0 end-1] -quiet $pattern]] == 0} {
                error "%1$s matches nothing: $pattern"
            }
        }
        return $found
    } $command]
}

set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    lappend failures "sdc ($::env(CHECK_MODE)): $message"
}

# Unconstrained endpoints and other setup gaps
with_output_to_variable setup_report {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
        -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
    lappend failures "check_setup ($::env(CHECK_MODE)):\n[string range $setup_report 0 2000]"
}

# Inputs without an input delay
# rst_n is asynchronous and bounded by set_max_delay alone, so it is the
# one input that may have none.
with_output_to_variable input_report { check_setup -verbose -no_input_delay }
set missing {}
foreach line [split $input_report "\n"] {
    set name [string trim $line]
    if {[string match "  *" $line] && $name ni {rst_n}} {
        lappend missing $name
    }
}
if {[llength $missing] || ([string trim $input_report] ne "" && ![string match "*rst_n*" $input_report])} {
    lappend failures "check_setup ($::env(CHECK_MODE)): inputs without an input delay: $missing\n[string range $input_report 0 2000]"
}

# ==================================================================
# Macros
# ==================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set expected [dict create]
foreach slot $floorplan_macros {
    lassign $slot name bank x y orient
    dict set expected [list $x $y] $orient
}
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    set origin [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set found ""
    dict for {position orient} $expected {
        if {abs([lindex $position 0] - [lindex $origin 0]) < 0.001
            && abs([lindex $position 1] - [lindex $origin 1]) < 0.001} {
            set found $orient
        }
    }
    if {$found eq ""} {
        lappend failures "macro $name at $origin is in no slot of the floorplan"
    } elseif {$found ne [$inst getOrient]} {
        lappend failures "macro $name is [$inst getOrient], the floorplan has $found"
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != [llength $floorplan_macros]} {
    lappend failures "[llength $boxes] macros, the floorplan has [llength $floorplan_macros]"
}

# ==================================================================
# Supplies
# ==================================================================

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
            }
        }
    }
}
if {$open_supplies > 5} {
    lappend failures "$open_supplies supply pins are open"
}
# Globally placed cells stand off the rows, so the grid is checked with
# the macros and taps alone. This session is never saved.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus UNPLACED
    }
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        lappend failures "grid $supply: $message"
    }
}

# ==================================================================
# Verdict
# ==================================================================

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS constraints ($::env(CHECK_MODE)), [llength $boxes] macros, supplies"
