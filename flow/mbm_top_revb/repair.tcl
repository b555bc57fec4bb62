# ------------------------------------------------------------------
# repair.tcl : repeaters on the AXI4 nets, then legalize
# ------------------------------------------------------------------

set eco_dir [file dirname [info script]]
source $eco_dir/load.tcl
source $eco_dir/port_slack.tcl
source $eco_dir/disturbance.tcl
source $::env(PNR_ESTIMATE_HOOK)
source $::env(FLOORPLAN_PLAN)
source [file join $eco_dir .. eco legalize.tcl]

proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc resized_cells {block start} {
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
            lappend cells $inst
        }
    }
    return $cells
}

set start [cell_masters $block]

global_route -start_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Repeaters on the AXI4 port nets
# ------------------------------------------------------------------

# Each AXI4 net now runs from its south pin over port 6 or 7, where no
# rows stand, and along the spine to its port buffer or driver at the
# east end. A repeater stands in the spine's first rows above the pin,
# so the crossing is driven by the outside buffer or drives the pin. A
# spine leg longer than ECO_REPEATER_SPAN gets one more at its middle.
# An output driven by a hold cell gets one beside that cell, which is
# too weak for the wire.
set spine_y [expr {[lindex $floorplan_spine 1] + 0.6}]
set dbu [$block getDbUnitsPerMicron]
set ::repeaters 0

# Packed into the spine's first rows, the repeaters drew 2.1% of static
# drop from the rails there. Each one on the spine's edge takes the next
# of ECO_REPEATER_ROWS rows, so that every rail feeds only a share.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set ::band_row 0

proc band_y {} {
    set y [expr {$::spine_y + ($::band_row % $::env(ECO_REPEATER_ROWS)) * $::row_height}]
    incr ::band_row
    return $y
}

proc centre {box dbu} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc repeater {where location} {
    insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) {*}$where -location $location \
        -buffer_name eco_axi_repeater -net_name eco_axi_net
    incr ::repeaters
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match axi_* $name]} {
        continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        utl::error FLW 331 "$name has [llength $iterms] cells on its net"
    }
    set iterm [lindex $iterms 0]
    set cell [$iterm getInst]
    set cell_pin [get_pins [$cell getName]/[[$iterm getMTerm] getName]]
    lassign [centre [$bterm getBBox] $dbu] pin_x
    lassign [centre [$cell getBBox] $dbu] cell_x cell_y

    # The leg runs along the spine's first rows, then up or down to the
    # cell
    set run [expr {abs($cell_x - $pin_x)}]
    set leg [expr {$run + abs($cell_y - $spine_y)}]
    set half [expr {$leg / 2.0}]
    if {$half <= $run} {
        set middle [list [expr {$pin_x + ($cell_x > $pin_x ? $half : -$half)}] [band_y]]
    } else {
        set middle [list $cell_x [expr {$spine_y + ($cell_y > $spine_y ? 1 : -1) * ($half - $run)}]]
    }
    set edge [list $pin_x [band_y]]

    if {[$bterm getIoType] eq "INPUT"} {
        repeater [list -net [get_nets -of_objects [get_ports $name]]] $edge
        if {$leg > $::env(ECO_REPEATER_SPAN)} {
            repeater [list -load_pins $cell_pin] $middle
        }
        continue
    }

    # An output's repeaters go in behind its driver one by one, the one
    # nearest the pin first
    repeater [list -net [get_nets -of_objects $cell_pin]] $edge
    if {$leg > $::env(ECO_REPEATER_SPAN)} {
        repeater [list -net [get_nets -of_objects $cell_pin]] $middle
    }
    if {[string match HB* [[$cell getMaster] getName]]} {
        repeater [list -net [get_nets -of_objects $cell_pin]] [list $cell_x $cell_y]
    }
}
puts "AXI4 port nets: $::repeaters repeaters"

# ------------------------------------------------------------------
# Legalize new and resized cells
# ------------------------------------------------------------------

set changed [resized_cells $block $start]
set held [legalize_changed $block $changed]
puts "legalized: [llength $changed] new or resized cells, $held cells held"

global_route -end_incremental

# ------------------------------------------------------------------
# Dispatch outputs against the clock of the whole hierarchy
# ------------------------------------------------------------------

# Flat timing counts the dispatch budget from the mean clock arrival over
# the partitions' registers too, which the tree clocks earlier than the
# top's own, and read these outputs 79 ps below the top's sign-off. They
# are sized here against a budget that much tighter, with the margin of
# ECO_DISPATCH_MARGIN, and then timed at the revision B budget again.
set dispatch_outputs [get_ports {dispatch_req_valid dispatch_req_flit[*] dispatch_rsp_valid dispatch_rsp_flit[*]}]
set outside [at_mean_arrival clk]
set start_sizes [cell_masters $block]

global_route -start_incremental
estimate_parasitics -global_routing
set_output_delay {*}$outside -max [expr {555 + $::env(ECO_DISPATCH_MARGIN)}] $dispatch_outputs
repair_timing -setup -sequence size -few_cells -skip_last_gasp -copy_registers off
set_output_delay {*}$outside -max 555 $dispatch_outputs

set resized [resized_cells $block $start_sizes]
legalize_changed $block $resized
puts "dispatch outputs: [llength $resized] cells resized"

global_route -end_incremental

# ------------------------------------------------------------------
# Timing and limits at global route
# ------------------------------------------------------------------

estimate_parasitics -global_routing
port_slack $::env(REPORT) eco_3_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns
report_tns
report_worst_slack -min
report_disturbance $::env(RESULTS_DIR)/eco_start_cells.txt eco_3_repair

write_db $::env(RESULTS_DIR)/eco_3_repair.odb
