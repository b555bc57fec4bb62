# ------------------------------------------------------------------
# flat_ports.tcl : flat slack of the revision B interfaces
# ------------------------------------------------------------------

# The flat session of the hierarchy checks, with its design, parasitics,
# constraints and derates, then the worst slack of each group of ports
# that revision B changes.
source $::env(HIER_TIMING)

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

set axi_inputs {}
set axi_outputs {}
foreach port [get_ports axi_*] {
    if {[get_property $port direction] eq "input"} {
        lappend axi_inputs $port
    } else {
        lappend axi_outputs $port
    }
}
set groups [list \
    link_ingress     -from [get_ports {link*_rx_flit[*] link*_rx_valid link*_rx_ready}] \
    dispatch_outputs -to   [get_ports {dispatch_req_valid dispatch_req_flit[*] dispatch_rsp_valid dispatch_rsp_flit[*]}] \
    axi_inputs       -from $axi_inputs \
    axi_outputs      -to   $axi_outputs]

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

set file [open $::env(HIER_OUT)/ports.tsv w]
puts $file "mode\t$mode"
puts $file "corner\t$corner"
puts $file "clk_mean_arrival_ps\t[format %.1f [mean_clock_arrival clk]]"
puts $file "group\tsetup_ps\tmissed\tendpoint"
foreach {group option ports} $groups {
    if {![llength $ports]} {
        error "$group: no ports found"
    }
    set worst [find_timing_paths $option $ports -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        error "$group: no setup path"
    }
    set missed [find_timing_paths $option $ports -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set path [lindex $worst 0]
    puts $file [format "%s\t%.1f\t%d\t%s" $group [get_property $path slack] \
        [llength $missed] [get_full_name [get_property $path endpoint]]]
}
close $file
puts "flat port slack $mode $corner written to $::env(HIER_OUT)/ports.tsv"
