# ------------------------------------------------------------------
# patch_slack.tcl : slack through the moved pins of a patch
# ------------------------------------------------------------------

proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "input $name is missing or unreadable"
    }
    return $::env($name)
}

# ==================================================================
# Design from a sign-off timing run
# ==================================================================

foreach lib $::env(SLACK_LIBS) {
    if {![file readable $lib]} {
        error "library $lib is missing"
    }
    read_liberty $lib
}
read_db [input_file SLACK_DATABASE]
if {[[ord::get_db_block] getName] ne $::env(SLACK_TOP)} {
    error "[input_file SLACK_DATABASE] holds [[ord::get_db_block] getName], not $::env(SLACK_TOP)"
}

# The port budgets count from the register nearest the mean clock
# arrival, which the constraints pick from the wires at hand, so the
# parasitics are read before them as well as after the derates.
read_spef [input_file SLACK_SPEF]
unset -nocomplain ::env(MBM_SCAN_FREE)
set ::clock_tree_built 1
read_sdc [input_file SLACK_SDC]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] budget_reference.tcl]
check_budget_reference [file rootname $::env(SLACK_OUT)].sdc [input_file SLACK_REFERENCE]

# Derates as sign-off sets them, twice that on the typical-only SRAM
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}
read_spef [input_file SLACK_SPEF]

# ==================================================================
# Moved pins of the patch and changed pins of its spares
# ==================================================================

set handle [open [input_file SLACK_PATCH]]
set pins {}
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[lindex $words 0] eq "pin"} {
        lappend pins [lindex $words 1]/[lindex $words 2]
    }
    if {[lindex $words 0] eq "spare"} {
        foreach pair [lrange $words 2 end] {
            lappend pins [lindex $words 1]/[lindex [split $pair =] 0]
        }
    }
}
close $handle
if {![llength $pins]} {
    error "the patch changes no pin"
}

set side [expr {$::env(SLACK_SIDE) eq "setup" ? "max" : "min"}]
set out [open $::env(SLACK_OUT) w]
puts $out "pin\t$::env(SLACK_SIDE)_slack_ps"
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "pin $name is not in [input_file SLACK_DATABASE]"
    }
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    # A pin on a crossing that the constraints exclude from hold has no
    # hold path, which is written as a dash.
    if {![llength $paths]} {
        puts $out "$name\t-"
        continue
    }
    puts $out "$name\t[format %.1f [get_property [lindex $paths 0] slack]]"
}
close $out
