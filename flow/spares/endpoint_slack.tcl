# ------------------------------------------------------------------
# endpoint_slack.tcl : setup slack and place of every endpoint
# ------------------------------------------------------------------

proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "input $name is missing or unreadable"
    }
    return $::env($name)
}

set out $::env(SLACK_OUT)
file mkdir $out

# ==================================================================
# Layout
# ==================================================================

foreach lef $::env(SLACK_LEFS) {
    if {![file readable $lef]} {
        error "LEF $lef is missing"
    }
    read_lef $lef
}
foreach lib $::env(SLACK_LIBS) {
    if {![file readable $lib]} {
        error "library $lib is missing"
    }
    read_liberty $lib
}
read_def [input_file SLACK_DEF]

# ==================================================================
# Sign-off parasitics, then constraints
# ==================================================================

# The wires are those of the level's sign-off run at SS, so that the
# slack within a cluster's reach is the slack that sign-off reads.
read_spef [input_file SLACK_SPEF]

# The port budgets refer to the register nearest the mean clock arrival,
# which is picked as the constraints are read. They are read once, on the
# extracted wires, because a second reading can pick another register and
# leave both budgets on a port. The wires are read again after them, as
# at sign-off, because a load set after the parasitics is timed wrongly
# until they are read again.
foreach name {MBM_SCAN_FREE MBM_OUTPUT_MARGIN MBM_INPUT_MARGIN MBM_VIEW PORT_VIEW_TYPICAL_ONLY} {
    unset -nocomplain ::env($name)
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [input_file SLACK_SDC]
set_propagated_clock [all_clocks]
read_spef [input_file SLACK_SPEF]

# A layout without a sign-off run, such as a test copy, has no register
# to compare with.
if {$::env(SLACK_REFERENCE) ne ""} {
    source [file join [file dirname [info script]] .. eco budget_reference.tcl]
    check_budget_reference $out/constraints.sdc [input_file SLACK_REFERENCE]
}

# ==================================================================
# Endpoints
# ==================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instance pins are placed at their shapes, which matters for the pins
# of a partition or an SRAM, and ports at the centre of their pin shapes.
proc pin_place {pin dbu} {
    if {[sta::Pin_is_top_level_port $pin]} {
        set box [[sta::sta_to_db_port [sta::Pin_port $pin]] getBBox]
        return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set table [open $out/endpoints.tsv w]
puts $table "endpoint\tkind\tslack_ps\tx_um\ty_um"
set constrained 0
foreach pin [sta::endpoints] {
    set kind [expr {[sta::Pin_is_top_level_port $pin] ? "port" : "pin"}]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
        set slack [format %.2f $slack]
        incr constrained
    } else {
        set slack none
    }
    lassign [pin_place $pin $dbu] x y
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f" [get_full_name $pin] $kind $slack $x $y]
}
puts $table "end"
close $table
if {!$constrained} {
    error "no endpoint has a setup slack"
}

# ==================================================================
# Register clocks
# ==================================================================

set table [open $out/register_clocks.tsv w]
puts $table "instance\tpin\tclocks"
foreach pin [all_registers -clock_pins] {
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_property $clock name }]]
    puts $table [join [list [get_full_name [$pin instance]] [get_property $pin lib_pin_name] \
        [expr {[llength $clocks] ? [join $clocks ,] : "none"}]] \t]
}
puts $table "end"
close $table

with_output_to_variable worst { report_worst_slack -max -digits 2 }
puts "endpoint slack written to $out: [string trim $worst]"
