# ------------------------------------------------------------------
# path_classes.tcl : setup slack by class of path, flat timing
# ------------------------------------------------------------------

# Sourced at the end of a flat timing session. Every endpoint below
# CLASS_SLACK_PS of setup slack is put in one class by where its path
# starts and ends, and CLASS_PORT_LOSS gives extra wire delay, in ps, for
# ports of a pin plan that the layout does not have yet. Times are in
# the SDC's unit, ps.
set class_limit $::env(CLASS_SLACK_PS)
set class_loss [expr {[info exists ::env(CLASS_PORT_LOSS)] ? $::env(CLASS_PORT_LOSS) : {}}]

proc path_place {object} {
    set name [get_full_name $object]
    if {[string first / $name] < 0} {
        return port
    }
    if {[regexp {^(u_port[0-9]+)/} $name -> partition]} {
        return $partition
    }
    return top
}

proc path_class {start end} {
    set from [path_place $start]
    set to [path_place $end]
    if {$from eq "port" || $to eq "port"} {
        return die_ports
    }
    if {$from eq "top" && $to eq "top"} {
        return top_internal
    }
    if {$from eq $to} {
        return partition_internal
    }
    return partition_to_top
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max [expr {$class_limit + 200.0}] -sort_by_slack]
set rows [open $out/path_classes.tsv w]
puts $rows "class\tslack_ps\tloss_ps\tstart\tend"
foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set loss 0.0
    foreach {pattern extra} $class_loss {
        foreach object [list $start $end] {
            if {[string match $pattern [get_full_name $object]]} {
                set loss [expr {max($loss, $extra)}]
            }
        }
    }
    set slack [expr {[get_property $path_end slack] - $loss}]
    if {$slack >= $class_limit} {
        continue
    }
    puts $rows [format "%s\t%.1f\t%.1f\t%s\t%s" [path_class $start $end] $slack $loss \
                    [get_full_name $start] [get_full_name $end]]
}
close $rows
puts "path classes written to $out/path_classes.tsv"
