# ------------------------------------------------------------------
# boundary_paths.tcl : worst path of each boundary class and instance
# ------------------------------------------------------------------

# Sourced at the end of a flat timing session. For every class of path
# that crosses a partition pin in one cycle, the worst setup path through
# the pins of each partition instance is written as JSON, with the mean
# clock arrival that the port budgets count from.
set classes {
    head_valid_to_grant  output {head_req_valid head_req_next_valid head_req_epoch head_fwd_valid
                                 head_fwd_next_valid head_rsp_valid head_rsp_next_valid}
    grant_to_pop         input  {grant_req grant_fwd grant_rsp}
    head_flit_to_slices  output {head_req_flit[*] head_fwd_flit[*] head_rsp_flit[*]}
    slot_to_port         input  {slot_grant}
    credit_drop_to_status output {spare_out[0]}
}

set budget_dir $out/boundary
file mkdir $budget_dir
set mean [open $budget_dir/mean_arrival.txt w]
puts $mean [mean_clock_arrival clk]
close $mean

foreach {class direction pins} $classes {
    foreach partition $partitions {
        set through [get_pins [lmap pin $pins { string cat $partition / $pin }]]
        if {![llength $through]} {
            error "no pins of class $class on $partition"
        }
        sta::redirect_file_begin $budget_dir/${class}.[string map {/ _} $partition].json
        report_checks -path_delay max -through $through -format json -digits 3
        sta::redirect_file_end
    }
}
puts "boundary paths written to $budget_dir"
