# ------------------------------------------------------------------
# port_slack.tcl : slack of the interfaces that revision B changes
# ------------------------------------------------------------------

# Worst setup slack at SS and hold slack at FF of each group, with the
# count of endpoints that miss, appended to a report. The last row is
# the whole design.
proc port_slack {report stage} {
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
        axi_outputs      -to   $axi_outputs \
        design           {}    {}]

    set file [open $report a]
    puts $file [format "%-16s %-18s %10s %8s %10s %8s" stage group "setup ps" missed "hold ps" missed]
    foreach {group option ports} $groups {
        if {$option ne "" && ![llength $ports]} {
            close $file
            utl::error FLW 311 "$group: no ports found"
        }
        set row [list $stage $group]
        foreach {delay corner} {max slow min fast} {
            set scope [expr {$option eq "" ? {} : [list $option $ports]}]
            set worst [find_timing_paths {*}$scope -path_delay $delay -corner $corner \
                -group_path_count 1 -sort_by_slack]
            set missed [find_timing_paths {*}$scope -path_delay $delay -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            if {![llength $worst]} {
                close $file
                utl::error FLW 312 "$group: no $delay path at the $corner corner"
            }
            set slack [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]
            lappend row [format %.1f $slack] [llength $missed]
        }
        puts $file [format "%-16s %-18s %10s %8s %10s %8s" {*}$row]
    }
    close $file
}
