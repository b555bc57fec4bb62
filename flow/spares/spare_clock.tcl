# ------------------------------------------------------------------
# spare_clock.tcl : spare flops' clocks moved toward the registers' span
# ------------------------------------------------------------------

# Sourced after detailed routing, ahead of the routed repair. The spare
# clusters in the die margins lie 80 um and more from the spine, and the
# leaf trees reach some of their flops over long branches whose routed
# wires the placement estimate read 40 to 60 ps short: on the first
# routed 1 GHz top a lone spare flop at the south edge (spare_l6_flop0)
# came 42 ps after the other flop of its cluster, and the skew over the
# hierarchy read 104.1 ps with the logic registers within 82 ps. The
# 900 MHz top of the mended RTL read 118.2 ps, from a spare flop of the
# spine (spare_s16_flop0, last) and one of an edge cluster
# (spare_e1_flop1, first).
#
# On extracted wires at the slow corner, each spare flop of clk whose
# arrival lies outside the span of the top's logic registers moves to
# the leaf net of a register within SPARE_CLOCK_REACH um, on the free
# (ungated) tree, whose arrival is nearest the logic registers' mean,
# where that brings it at least 2 ps nearer. A leaf buffer left without
# loads is removed. Flops still early get delay buffers ahead of them.
# The nets are then routed again. A logic register is moved in the same
# way only where it lies more than CLOCK_OUTLIER ps from the mean, and the
# tree above the leaves is not touched.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_CLOCK_REACH) * $dbu}]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rules

# ------------------------------------------------------------------
# Nets of the free tree: from the column taps down through buffers
# ------------------------------------------------------------------

set free_nets [dict create]
set queue {}
foreach net [$block getNets] {
    if {[string match clk_tap*_out [$net getName]]} {
        lappend queue $net
    }
}
if {![llength $queue]} {
    utl::error FLW 281 "spare_clock: no column tap nets found"
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set free_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# ------------------------------------------------------------------
# Arrivals of the register clock pins on the free tree
# ------------------------------------------------------------------

proc clock_pin_xy {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The span and mean are those of every logic register of the top on
# clk, gated ones included; the candidates for a move are the register
# clock pins on the free tree.
set logic {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match spare_* $name] || [string match u_port* $name]} {
        continue
    }
    set instance [get_property $pin instance]
    set gate 0
    foreach other [get_pins -of_objects $instance] {
        if {[get_property $other direction] eq "output" && [get_property $other is_clock]} {
            set gate 1
        }
    }
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    if {$gate || "clk" ni $clocks} {
        continue
    }
    lappend logic [get_property $pin arrival_max_rise]
}

set sinks {}
foreach net [dict values $free_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        lappend sinks [list $iterm $name [get_property [get_pins $name/CLK] arrival_max_rise]]
    }
}
if {[llength $logic] < 100} {
    utl::error FLW 282 "spare_clock: only [llength $logic] logic registers found on the free tree"
}
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$logic]] / [llength $logic]}]
puts [format "spare_clock: %d logic registers at %.1f to %.1f ps, mean %.1f ps" \
    [llength $logic] [tcl::mathfunc::min {*}$logic] [tcl::mathfunc::max {*}$logic] $mean]

# A leaf whose registers lie more than CLOCK_OUTLIER ps from the mean is
# left out of the span, and its registers are moved like late spares. On
# the first 900 MHz top of the mended RTL the tree reached five
# u_spill.failed flops at the spine through a branch to the south edge's
# spare flops and back, 100 ps after the mean.
set outlier $::env(CLOCK_OUTLIER)
set inner [lmap arrival $logic {
    if {abs($arrival - $mean) > $outlier} {
        continue
    }
    set arrival
}]
set low [tcl::mathfunc::min {*}$inner]
set high [tcl::mathfunc::max {*}$inner]
puts [format "spare_clock: span %.1f to %.1f ps, %d logic registers outside it" \
    $low $high [expr {[llength $logic] - [llength $inner]}]]

proc outside {arrival low high} {
    expr {$arrival < $low ? $low - $arrival : ($arrival > $high ? $arrival - $high : 0.0)}
}

# ------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------

set moves {}
foreach sink $sinks {
    lassign $sink iterm name arrival
    if {[string match spare_* $name]} {
        if {[outside $arrival $low $high] == 0.0} {
            continue
        }
    } elseif {abs($arrival - $mean) <= $outlier} {
        continue
    }
    lassign [clock_pin_xy $iterm] x y
    set own [$iterm getNet]
    set best {}
    set best_distance [expr {abs($arrival - $mean)}]
    foreach other $sinks {
        lassign $other other_iterm other_name other_arrival
        if {[$other_iterm getNet] eq $own} {
            continue
        }
        lassign [clock_pin_xy $other_iterm] ox oy
        if {hypot($ox - $x, $oy - $y) > $reach} {
            continue
        }
        set distance [expr {abs($other_arrival - $mean)}]
        if {$distance < $best_distance - 2.0} {
            set best [list [$other_iterm getNet] $other_name $other_arrival]
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        lappend moves [list $iterm $name $arrival {*}$best]
    }
}

# The edits are made inside an incremental global route, which then
# guides the nets that they change.
global_route -start_incremental
set touched [dict create]
foreach move $moves {
    lassign $move iterm name arrival net other_name other_arrival
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    dict set touched [$net getName] $net
    $iterm disconnect
    $iterm connect $net
    puts [format "spare_clock: %s from %s (%.1f ps) to %s, the net of %s (%.1f ps)" \
        $name [$old getName] $arrival [$net getName] $other_name $other_arrival]
}

# Leaf buffers left without loads go, and so may the buffers above them
set removed 0
set again 1
while {$again} {
    set again 0
    foreach {net_name net} [dict get $touched] {
        if {[catch {$net getName}] || [dict exists $free_nets $net_name] == 0} {
            continue
        }
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads || $driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        puts "spare_clock: [$driver getName] drives nothing now and is removed"
        dict unset touched $net_name
        dict unset free_nets $net_name
        $driver setDoNotTouch 0
        $net setDoNotTouch 0
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        dict set touched [$input getName] $input
        incr removed
        set again 1
        break
    }
}
puts "spare_clock: [llength $moves] flops moved, $removed buffers removed"

# ------------------------------------------------------------------
# Delay ahead of spare flops that still come early
# ------------------------------------------------------------------

# Flops in the margins far from any register can come before the span
# with no net near them to move to. Each net whose loads are all such
# flops gets up to three buffers of SPARE_CLOCK_DELAY_CELL ahead of them,
# one at a time while their arrival lies below the span.
set early_nets [dict create]
foreach sink $sinks {
    lassign $sink iterm name
    if {![string match spare_* $name]} {
        continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$arrival < $low} {
        dict lappend early_nets [[$iterm getNet] getName] $name
    }
}
set delay_cells {}
dict for {net_name names} $early_nets {
    set net [$block findNet $net_name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads != [llength $names]} {
        continue
    }
    set pins [lmap name $names { get_pins $name/CLK }]
    set first [lindex $names 0]
    lassign [clock_pin_xy [[$block findInst $first] findITerm CLK]] x y
    for {set count 0} {$count < 3} {incr count} {
        set before [get_property [get_pins $first/CLK] arrival_max_rise]
        if {$before >= $low} {
            break
        }
        set buffer [insert_buffer -buffer_cell $::env(SPARE_CLOCK_DELAY_CELL) -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_spare_delay -net_name clk_spare_delay_net]
        lappend delay_cells [$buffer getName]
        set after [get_property [get_pins $first/CLK] arrival_max_rise]
        puts [format "spare_clock: %s ahead of %s, %.1f ps to %.1f ps" \
            [$buffer getName] [join $names {, }] $before $after]
    }
    dict set touched $net_name $net
}
if {![llength $moves] && ![llength $delay_cells]} {
    global_route -end_incremental
    puts "spare_clock: every spare flop lies within the span or has no nearer net"
    return
}
if {[llength $delay_cells]} {
    detailed_placement
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
if {[llength $delay_cells]} {
    set_dont_touch [get_cells $delay_cells]
}
extract_parasitics -for_timing -ext_model_file $rules
foreach name [concat [lmap move $moves { lindex $move 1 }] {*}[dict values $early_nets]] {
    puts [format "spare_clock: %s now at %.1f ps" $name \
        [get_property [get_pins $name/CLK] arrival_max_rise]]
}
