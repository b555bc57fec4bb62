# ------------------------------------------------------------------
# mbm_port_1ghz.sdc : port partition constraints, 1 GHz grade
# ------------------------------------------------------------------
# Times in ps, loads in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::mbm_mode]} {
    set mode $::mbm_mode
}
if {$mode ni {func shift}} {
    error "mbm_port_1ghz.sdc: unknown mode $mode"
}

# The layout flow sets MBM_SCAN_FREE to leave scan_en and test_mode
# unconstrained by case analysis, so that shift paths also get hold repair.
set scan_free [expr {[info exists ::env(MBM_SCAN_FREE)] && $::env(MBM_SCAN_FREE) eq "1"}]

# ==================================================================
# Clock
# ==================================================================

set func_period 1000
set period [dict get [list func $func_period shift 10000] $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ==================================================================
# Mode
# ==================================================================

if {!$scan_free} {
    if {$mode eq "func"} {
        # Scan shift is off and the SRAMs are enabled.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    } else {
        # Every flop loads its scan input and the SRAMs are held idle.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}

# ==================================================================
# Port groups
# ==================================================================

set link_inputs  [get_ports {link_rx_flit[*] link_rx_valid link_rx_ready link_tx_credit}]
set link_outputs [get_ports {link_rx_credit[*] link_tx_flit[*] link_tx_valid}]

set spine_inputs [get_ports {grant_* outcome_* spill_grant refill_valid refill_kind[*]
                             refill_flit[*] slot_grant cfg_* rst spare_in[*]}]
set spine_outputs [get_ports {head_* spill_valid refill_credit slot_used slot_return status_*
                              spare_out[*]}]

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set test_inputs  [get_ports {scan_en test_mode}]
set reset_inputs [get_ports {rst_n}]

# ==================================================================
# Drivers and loads
# ==================================================================

# Every input is driven by a BUFx4 of the top at the partition pin, and
# every output sees one top cell a few microns away, because the partition
# outputs leave from flops and the top buffers them at its own side.
# The timing views are written without drivers, because a driver would be
# counted into every arc of the view and the top adds its own.
set view [expr {[info exists ::env(MBM_VIEW)] && $::env(MBM_VIEW) eq "1"}]
if {!$view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 3 [all_outputs]

# Slews are held to 250 ps, below the 320 ps edge of the library tables,
# to leave room for extracted wires at sign-off.
set_max_fanout 32 [current_design]
set_max_transition 250 [current_design]

# ==================================================================
# Port budgets
# ==================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link edge
# 540 ps = 500 ps of link budget at the die pins of the top + 40 ps for the
# top's port buffer and up to 60 um of wire from the die edge to these pins.
# The egress outputs carry the same 540 ps in the other direction.
set_input_delay  {*}$outside -max 540 $link_inputs
set_output_delay {*}$outside -max 540 $link_outputs

# Spine edge
# Inputs from the top's registers arrive by 320 ps. Outputs must be valid
# 200 ps after the clock, so the top keeps the rest of the func period.
# Shift keeps the same figures.
set_input_delay  {*}$outside -max 320 $spine_inputs
set_output_delay {*}$outside -max [expr {$func_period - 200}] $spine_outputs

# Paths that cross the spine edge in one cycle are split between the
# levels from their parts measured at 1,000 ps, as the budget table of
# the integration notes gives them. Each figure serves the worst of the
# eight instances.
set_input_delay  {*}$outside -max 280 [get_ports {grant_req grant_fwd grant_rsp}]
set_input_delay  {*}$outside -max 450 [get_ports slot_grant]
set_output_delay {*}$outside -max [expr {$func_period - 240}] [get_ports {head_*_flit[*]}]
set_output_delay {*}$outside -max [expr {$func_period - 300}] [get_ports {spare_out[0]}]

# Test ports
# Scan data crosses the die along the spine at shift speed, so each side
# gets 40% of the shift period. In func the chains take the spine budgets.
if {$mode eq "shift"} {
    set scan_in_delay  [expr {0.4 * $period}]
    set scan_out_delay [expr {0.4 * $period}]
} else {
    set scan_in_delay  320
    set scan_out_delay [expr {$func_period - 200}]
}
set_input_delay  {*}$outside -max $scan_in_delay  $scan_inputs
set_output_delay {*}$outside -max $scan_out_delay $scan_outputs
set_input_delay  {*}$outside -max 320 $test_inputs

# Reset
# rst_n holds the link valid and credit outputs low from the moment it
# falls, through a gate and no register. As at the top, it has no input
# delay and is bounded to one core period with no hold check, because its
# edges have no relation to the clock.
set_max_delay $func_period -ignore_clock_latency -from $reset_inputs

# The top's wire from its rst_n pin to the far partitions takes about
# 350 ps of the link outputs' one period less 500 ps, so the partition
# keeps its own share, pin to pin, to 120 ps above the 540 ps output
# delay. Area recovery would otherwise size the path down to 290 ps.
set_max_delay 660 -ignore_clock_latency -from $reset_inputs -to [get_ports {link_tx_valid link_rx_credit[*]}]
set_false_path -hold -from $reset_inputs

# Hold
# The top may launch from a register beside the pin and capture in one just
# behind it, so no hold credit is taken on any port.
set_input_delay  {*}$outside -min 0 [concat $link_inputs $spine_inputs $scan_inputs $test_inputs]
set_output_delay {*}$outside -min 0 [concat $link_outputs $spine_outputs $scan_outputs]
