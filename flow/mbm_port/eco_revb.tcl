# ------------------------------------------------------------------
# eco_revb.tcl : revision B timing ECO on the routed partition
# ------------------------------------------------------------------

# ==================================================================
# Start layout and constraints
# ==================================================================

source [file join [file dirname [info script]] .. eco legalize.tcl]

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_START)

# Func budgets with the scan ports free, as the flow's routed repair
# times them
set ::env(SIGNOFF_MODE) func
set ::env(MBM_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The timer sees the extracted wires once they are read back from SPEF.
proc extract_wires {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
}

extract_wires

set block [ord::get_db_block]
set link_inputs [get_ports -filter "direction == input" link_*]

# ==================================================================
# Timing summary
# ==================================================================

proc path_slack {from side corner} {
    set ends [find_timing_paths -from $from -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $ends]} {
        error "no $side path from the link inputs at the $corner corner"
    }
    get_property [lindex $ends 0] slack
}

proc timing_summary {stage} {
    set report [open $::env(ECO_REPORT) a]
    foreach corner {slow fast} {
        puts $report [format "%-8s %-6s %-22s %8.1f" $stage $corner setup_wns_ps [worst_slack -max -corner $corner]]
        puts $report [format "%-8s %-6s %-22s %8.1f" $stage $corner hold_wns_ps [worst_slack -min -corner $corner]]
        puts $report [format "%-8s %-6s %-22s %8.1f" $stage $corner link_input_setup_ps \
            [path_slack $::link_inputs max $corner]]
        puts $report [format "%-8s %-6s %-22s %8.1f" $stage $corner link_input_hold_ps \
            [path_slack $::link_inputs min $corner]]
    }
    close $report
}

close [open $::env(ECO_REPORT) w]
timing_summary before

set setup_miss [expr {[worst_slack -max] < 0}]
set hold_miss [expr {[worst_slack -min] < 0}]

if {!$setup_miss && !$hold_miss} {
    set report [open $::env(ECO_REPORT) a]
    puts $report "\nNothing misses at either corner, so the layout is written unchanged."
    close $report
    puts "eco: nothing misses at either corner, layout unchanged"
    write_db $::env(ECO_RESULT)
    exit
}

# ==================================================================
# Frozen clock tree, registers and macros
# ==================================================================

# Every clock net, every cell that drives one, every register and every
# SRAM is kept as it is, so that repair can only size, add or remove data
# cells.
set frozen 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            [$pin getInst] setDoNotTouch 1
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        $inst setDoNotTouch 1
    }
    if {[$inst isDoNotTouch]} {
        incr frozen
    }
}
puts "eco: $frozen clock tree cells, registers and macros frozen"

# ==================================================================
# Start state
# ==================================================================

proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

set start [dict create]
set start_fillers {}
foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[is_filler $inst]} {
        lappend start_fillers [list [$inst getName] {*}$state]
    } else {
        dict set start [$inst getName] $state
    }
}

# The specification allows at most 3% of the instances to be added or moved.
set limit [expr {int(0.03 * [dict size $start])}]

# ==================================================================
# Repair
# ==================================================================

remove_fillers
global_route -start_incremental

if {$setup_miss} {
    repair_timing -setup -setup_margin 0 -skip_last_gasp
}
if {$hold_miss} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# ==================================================================
# Legalize the changed cells only
# ==================================================================

proc changed_cells {block start} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            lappend changed $inst
            continue
        }
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$state ne [dict get $start $name]} {
            lappend changed $inst
        }
    }
    return $changed
}

legalize_changed $block [changed_cells $block $start]

# ==================================================================
# Disturbance
# ==================================================================

set added 0
set resized 0
set moved 0
set changed [changed_cells $block $start]
foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
        incr moved
    }
}
set removed [expr {[dict size $start] + $added - ([llength [$block getInsts]])}]

set report [open $::env(ECO_REPORT) a]
puts $report ""
foreach {name value} [list start_cells [dict size $start] added $added removed $removed \
        resized $resized moved $moved limit_added_or_moved $limit] {
    puts $report [format "%-22s %8d" $name $value]
}
close $report

if {$added + $moved > $limit} {
    error "eco: $added cells added and $moved moved, over the limit of $limit"
}

# ==================================================================
# Fill and route
# ==================================================================

# The start fillers return under their own names wherever no changed cell
# now stands, and new fillers close the gaps that are left.
set rows [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $start_fillers {
    lassign $filler name master x y orient
    set master [[ord::get_db] findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set blocked 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                set blocked 1
                break
            }
        }
    }
    if {$blocked} {
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
set filler_masters [lsort -unique [lmap filler $start_fillers { lindex $filler 1 }]]
filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
puts "eco: $restored of [llength $start_fillers] fillers kept"

# Nets of changed cells lose their wires and are routed again.
set rerouted 0
foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: $rerouted nets to route again"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::env(ECO_DRC) -verbose 1

set violations 0
if {[file exists $::env(ECO_DRC)]} {
    set drc [open $::env(ECO_DRC)]
    set violations [llength [regexp -all -inline {violation type} [read $drc]]]
    close $drc
}
if {$violations} {
    error "eco: $violations routing violations left, see $::env(ECO_DRC)"
}

# ==================================================================
# Timing after the change
# ==================================================================

extract_wires
timing_summary after
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    error "eco: timing still misses after repair, see $::env(ECO_REPORT)"
}

write_db $::env(ECO_RESULT)
