# ------------------------------------------------------------------
# repair.tcl : revision B repair, then AXI4 input paths trimmed and sized
# ------------------------------------------------------------------

# The 900 MHz revision B repair puts in the AXI4 repeaters, sizes the
# dispatch outputs and writes the stage. At 1 GHz the AXI4 read data
# inputs keep revision A's hold cells in front of registers clocked after
# the mean, and with the south-edge wires a few of them miss setup by a
# picosecond or two. Their hold cells are stepped down one size at a
# time, each step kept only where setup gains and hold at both corners
# keeps the top's hold margin of 10 ps. Only sizes change, so no cell is
# added or moved. Endpoints under 30 ps are taken, because the AXI4 inputs
# read 21 ps lower on extracted wires than on the global route here.
set grade_dir [file dirname [file normalize [info script]]]
source [file join $grade_dir .. mbm_top_revb repair.tcl]

set hold_margin 10.0
set setup_target 30.0
set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}

proc hold_chain {pin} {
    set chain {}
    set net [get_nets -quiet -of_objects $pin]
    while {[llength $net]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match HB* [get_property $cell ref_name]]} {
            break
        }
        lappend chain $cell
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $chain
}

global_route -start_incremental
estimate_parasitics -global_routing
set axi_inputs [get_ports {axi_*ready axi_bid[*] axi_bresp[*] axi_bvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set ends [find_timing_paths -path_delay max -from $axi_inputs -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $setup_target]
set trimmed 0
foreach path_end $ends {
    set end [get_property $path_end endpoint]
    foreach cell [hold_chain $end] {
        set master [get_property $cell ref_name]
        regexp {^(HB[0-9]xp67)_ASAP7_75t_(L|R|SL)$} $master -> kind flavor
        set index [lsearch $smaller $kind]
        if {$index < 0 || $index + 1 >= [llength $smaller] || [lindex $smaller [expr {$index + 1}]] eq $kind} {
            continue
        }
        set setup [get_property $end slack_max]
        replace_cell $cell [lindex [get_lib_cells */[lindex $smaller [expr {$index + 1}]]_ASAP7_75t_$flavor] 0]
        if {[get_property $end slack_max] <= $setup || [get_property $end slack_min] < $hold_margin} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        } else {
            incr trimmed
        }
    }
}
set changed [resized_cells $block $start_sizes]
legalize_changed $block $changed
global_route -end_incremental
puts "AXI4 inputs: [llength $ends] endpoints under $setup_target ps, $trimmed hold cells sized down"

# AXI4 and dispatch inputs sized
# Paths without hold cells can still miss with the south-edge wires, such
# as axi_rvalid to the read data clock gate, whose early clock leaves it
# the least time. So can the dispatch inputs, whose paths the dispatch
# output sizing above loads: dispatch_req_block to the request count read
# 3.6 ps short at sign-off where the flow had it met. Both are sized
# against budgets tighter by the margin that extracted wires take from
# the AXI4 inputs.
set outside [at_mean_arrival clk]
set dispatch_inputs [get_ports {dispatch_req_ready dispatch_req_block dispatch_rsp_ready dispatch_slot_release}]
set start_sizes [cell_masters $block]
global_route -start_incremental
estimate_parasitics -global_routing
set_input_delay {*}$outside -max [expr {500 + $setup_target}] $axi_inputs
set_input_delay {*}$outside -max [expr {445 + $setup_target}] $dispatch_inputs
repair_timing -setup -sequence size -few_cells -skip_last_gasp -copy_registers off
set_input_delay {*}$outside -max 500 $axi_inputs
set_input_delay {*}$outside -max 445 $dispatch_inputs
set changed [resized_cells $block $start_sizes]
legalize_changed $block $changed
global_route -end_incremental
puts "AXI4 and dispatch inputs: [llength $changed] cells resized"

estimate_parasitics -global_routing
port_slack $::env(REPORT) eco_3_trim
report_wns
report_worst_slack -min
report_disturbance $::env(RESULTS_DIR)/eco_start_cells.txt eco_3_trim
write_db $::env(RESULTS_DIR)/eco_3_repair.odb
