# ------------------------------------------------------------------
# hier_timing.tcl : flat timing of the top with routed partitions
# ------------------------------------------------------------------

proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "input $name is missing or unreadable"
    }
    return $::env($name)
}

set mode   $::env(SIGNOFF_MODE)
set corner $::env(HIER_CORNER)
set out    $::env(HIER_OUT)
file mkdir $out

# ==================================================================
# Design
# ==================================================================

foreach lib $::env(HIER_LIBS) {
    if {![file readable $lib]} {
        error "library $lib is missing"
    }
    read_liberty $lib
}
read_verilog [input_file HIER_PORT_NETLIST]
read_verilog [input_file HIER_TOP_NETLIST]
link_design $::env(HIER_TOP)

# Partitions must link to the routed netlist, never to an empty box
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(HIER_PORT_MASTER)} {
        lappend partitions [get_full_name $cell]
    }
}
if {[llength $partitions] != $::env(HIER_PORT_COUNT)} {
    error "found [llength $partitions] instances of $::env(HIER_PORT_MASTER), expected $::env(HIER_PORT_COUNT)"
}
foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} {
        error "$partition holds no cells, so its netlist did not link"
    }
}

# ==================================================================
# Parasitics
# ==================================================================

proc read_parasitics {partitions} {
    set port_spef [input_file HIER_PORT_SPEF]
    foreach partition $partitions {
        read_spef -path $partition $port_spef
    }
    read_spef [input_file HIER_TOP_SPEF]
}

read_parasitics $partitions

# The timer lists the carry output of a full adder as unannotated,
# because the Liberty times the sum from it, and an output with no load
# has no wire at all. Only a driver whose loads see no wire fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net]} {
        continue
    }
    sta::redirect_string_begin
    report_net $net
    set net_text [sta::redirect_string_end]
    if {![regexp {Number of loads: (\d+)} $net_text -> loads]
            || ![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $net_text -> wire]} {
        error "cannot read report_net for $name"
    }
    if {$loads > 0 && $wire == 0} {
        lappend bare $name
    }
}

# ==================================================================
# Constraints
# ==================================================================

unset -nocomplain ::env(MBM_SCAN_FREE)
set ::clock_tree_built 1
read_sdc [input_file HIER_SDC]
set_propagated_clock [all_clocks]

# Sign-off derates, set here so that the flat run does not rest on the
# SDC alone. The SRAM has a typical view only and gets twice the derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set sram_cells [get_lib_cells */$::env(HIER_SRAM)]
if {![llength $sram_cells]} {
    error "no Liberty cell $::env(HIER_SRAM)"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# The SDC sets port loads, which reach a net's reduced model only once
# its parasitics are read again.
read_parasitics $partitions

# ==================================================================
# Slack
# ==================================================================

set units 1e12
set summary [open $out/slack.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "partitions\t[llength $partitions]"
puts $summary "unannotated_drivers\t$unannotated"
puts $summary "partial_drivers\t$partial"
puts $summary "bare_nets\t[llength $bare]"
foreach {side word} {max setup min hold} {
    puts $summary "${word}_wns_ps\t[format %.2f [expr {$units * [sta::worst_slack_cmd $side]}]]"
    puts $summary "${word}_tns_ps\t[format %.2f [expr {$units * [sta::total_negative_slack_cmd $side]}]]"
    puts $summary "${word}_violations\t[sta::endpoint_violation_count $side]"
}

# Worst slack by kind of path, to tell the port budgets from the logic
set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
set launch  [all_registers -clock_pins]
set capture [all_registers -data_pins]
set kinds [list \
    registers [list -from $launch -to $capture] \
    boundary  [list -from $launch -through $boundary -to $capture] \
    inputs    [list -from [all_inputs]] \
    outputs   [list -to [all_outputs]]]
foreach {side word} {max setup min hold} {
    foreach {kind selection} $kinds {
        set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack]
        set worst none
        set endpoint none
        if {[llength $ends]} {
            set worst [format %.2f [get_property [lindex $ends 0] slack]]
            set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
        }
        puts $summary "${word}_${kind}_ps\t$worst"
        puts $summary "${word}_${kind}_end\t$endpoint"
    }
}

set report $out/timing.rpt
report_wns -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $report

# Paths between registers across the partition boundary
report_checks -path_delay max -from $launch -through $boundary -to $capture -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -from $launch -through $boundary -to $capture -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

if {[llength $bare]} {
    set file [open $report a]
    puts $file "\nNets with loads and no wire parasitics:"
    puts $file [join $bare \n]
    close $file
}

# ==================================================================
# Clock arrivals at every register and SRAM
# ==================================================================

# Clock gates are left out, because their clock pin lies ahead of the
# registers that they feed.
set arrivals [open $out/clock.tsv w]
puts $arrivals "pin\tlevel\tkind\tclocks\tearly_ps\tlate_ps"
foreach pin [all_registers -clock_pins] {
    set instance [get_property $pin instance]
    set gate 0
    foreach other [get_pins -of_objects $instance] {
        if {[get_property $other direction] eq "output" && [get_property $other is_clock]} {
            set gate 1
        }
    }
    if {$gate} {
        continue
    }
    set name  [get_full_name $pin]
    set level [lindex [split $name /] 0]
    if {$level ni $partitions} {
        set level top
    }
    set kind [expr {[get_property $instance ref_name] eq $::env(HIER_SRAM) ? "sram" : "flop"}]
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_property $clock name }]]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    puts $arrivals "$name\t$level\t$kind\t[join $clocks ,]\t$early\t$late"
}
close $arrivals

puts $summary "end\t1"
close $summary
puts "flat timing $mode $corner written to $out"

# Further reports of the same session, such as the path classes
if {[info exists ::env(HIER_EXTRA)] && $::env(HIER_EXTRA) ne ""} {
    source $::env(HIER_EXTRA)
}
