# ------------------------------------------------------------------
# mbm_top.sdc : top-level constraints, func and shift modes
# ------------------------------------------------------------------

# Times in ps, capacitances in fF.

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mbm_mode $::env(SIGNOFF_MODE)
} elseif {![info exists mbm_mode]} {
  set mbm_mode func
}
if {$mbm_mode ni {func shift}} {
  error "mbm_top.sdc: unknown mode '$mbm_mode'"
}

# The layout flow sets MBM_SCAN_FREE=1 so that scan_en and test_mode stay
# free and the shift paths get hold repair. Sign-off holds them by case
# analysis in each mode.
set scan_free [expr {[info exists ::env(MBM_SCAN_FREE)] && $::env(MBM_SCAN_FREE) eq "1"}]

# The layout flow also sets MBM_OUTPUT_MARGIN and MBM_INPUT_MARGIN, in ps.
# Flat timing counts the port budgets from the mean clock arrival over the
# whole hierarchy, which the partitions' registers set 30 to 40 ps ahead
# of the top's own, and it read the top's outputs 72 to 79 ps below the
# top's own timing. The flow therefore meets the output budgets with the
# first margin to spare, and hold at the inputs that the top's registers
# take with the second. Sign-off reads the budgets as they stand.
set output_margin [expr {[info exists ::env(MBM_OUTPUT_MARGIN)] ? $::env(MBM_OUTPUT_MARGIN) : 0}]
set input_margin  [expr {[info exists ::env(MBM_INPUT_MARGIN)] ? $::env(MBM_INPUT_MARGIN) : 0}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_period [expr {$mbm_mode eq "func" ? 1111.0 : 10000.0}]
set apb_period  10000.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The partition views come from one typical corner until the partition
# has its own slow and fast views, so they get the 10% of a typical-only
# macro.
if {[info exists ::env(PORT_VIEW_TYPICAL_ONLY)] && $::env(PORT_VIEW_TYPICAL_ONLY) eq "1"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */mbm_port]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */mbm_port]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

set scan_value [expr {$mbm_mode eq "shift" ? 1 : 0}]
if {!$scan_free} {
  # Scan enable and test mode are static within a mode
  set_case_analysis $scan_value [get_ports scan_en]
  set_case_analysis $scan_value [get_ports test_mode]
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

# Every port faces a register of a neighbour block next to the die edge,
# so each input is driven by a BUFx4 and each output sees about one flop
# input and 8 um of wire.
set port_driver BUFx4_ASAP7_75t_L
set port_load   2.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# Link ingress and NAK egress
set link_inputs  [get_ports {link*_rx_flit[*] link*_rx_valid link*_rx_ready link*_tx_credit}]
set link_outputs [get_ports {link*_rx_credit[*] link*_tx_flit[*] link*_tx_valid}]

set_input_delay  {*}$core_outside -max 500 $link_inputs
set_input_delay  {*}$core_outside -min 0   $link_inputs
set_output_delay {*}$core_outside -max [expr {500 + $output_margin}] $link_outputs
set_output_delay {*}$core_outside -min 0   $link_outputs

# Dispatch
set dispatch_inputs  [get_ports {dispatch_req_ready dispatch_req_block dispatch_rsp_ready dispatch_slot_release}]
set dispatch_outputs [get_ports {dispatch_req_valid dispatch_req_flit[*] dispatch_rsp_valid dispatch_rsp_flit[*]}]

set_input_delay  {*}$core_outside -max 445 $dispatch_inputs
set_input_delay  {*}$core_outside -min [expr {-$input_margin}] $dispatch_inputs
set_output_delay {*}$core_outside -max [expr {445 + $output_margin}] $dispatch_outputs
set_output_delay {*}$core_outside -min 0   $dispatch_outputs

# AXI4 memory port
set axi_inputs  [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready
                            axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid
                            axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
                            axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid
                            axi_rready}]

set_input_delay  {*}$core_outside -max 500 $axi_inputs
set_input_delay  {*}$core_outside -min [expr {-$input_margin}] $axi_inputs
set_output_delay {*}$core_outside -max [expr {500 + $output_margin}] $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

# APB register port
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------

# Chains 0 to 35 shift on clk and chain 36 on pclk. The tester drives
# and samples them at a tenth of the period of their clock.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set core_scan_budget [expr {0.1 * $core_period}]
set apb_scan_budget  [expr {0.1 * $apb_period}]

set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min [expr {-$input_margin}] $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_scan_budget + $output_margin}] $core_scan_out
set_output_delay {*}$core_outside -min 0                 $core_scan_out

set_input_delay  {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[36]}]
set_input_delay  {*}$apb_outside -min 0                [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0                [get_ports {scan_out[36]}]

if {$scan_free} {
  set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0                 [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------

set crossing_bound $core_period
if {$crossing_bound > 1111.0} {
  set crossing_bound 1111.0
}

# The APB handshake crosses both ways through two-stage synchronizers,
# and the register data it carries is held stable while the request
# toggle passes. Each crossing is bounded to one core period so that the
# data settles before the synchronized toggle is seen, and carries no
# hold check because the two clocks have no phase relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn assert asynchronously at the reset synchronizers and,
# with test_mode set, pass straight to the reset pipeline. They are
# bounded to one core period and carry no hold check because their
# edges have no relation to either clock.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Output hold
# The valid, ready and credit outputs of the top and the partitions pass
# through one gate each (mbm_reset_gate), whose inputs are rst_n, bounded
# above, and the AND of the core reset synchronizer's second stage and the
# inverted root stage. A change of either register reaches the outputs
# through a gate that another input holds closed for the cycle that
# follows it (the root stage rises while the second stage is low, the
# second stage releases while the root stage is high, and the root stage
# falls while the unit stages hold every output flop cleared), so the
# paths through the gates' second inputs have two cycles in func mode and
# keep their hold check at the launching edge. Assertions in the RTL check
# the conditions at every clk edge of the bench. The gates' pins name the
# paths, because the layout flow builds the flops again as scan flops. In
# shift mode the root stage is in a scan chain and the paths keep one
# cycle.
if {$mbm_mode eq "func"} {
  set release_pins [get_pins {g_*_gate*/B}]
  set held_outputs [get_ports {dispatch_req_valid dispatch_rsp_valid axi_awvalid axi_wvalid
                               axi_bready axi_arvalid axi_rready link*_tx_valid link*_rx_credit[*]}]
  # Two cycles for setup: the gate is closed in the first cycle
  set_multicycle_path 2 -setup -through $release_pins -to $held_outputs
  # Hold stays at the launching edge
  set_multicycle_path 1 -hold  -through $release_pins -to $held_outputs
}
