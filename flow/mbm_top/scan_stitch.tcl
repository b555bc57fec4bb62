# ------------------------------------------------------------------
# scan_stitch.tcl : top scan chains by clock domain and location
# ------------------------------------------------------------------

# First placement
# The pins are fixed by the floorplan, so the stock step places nothing
# here. A quick placement without timing gives the flop locations.
global_placement -density $::env(PLACE_DENSITY)

# Spare clusters go in first, so that their flops join the chains
source $::env(SPARE_TCL)

set block [ord::get_db_block]
set core_chains $::env(SCAN_CORE_CHAINS)
set apb_chain $::env(SCAN_APB_CHAIN)

# Clock root of a net, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Scan flops by domain, with their centres
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        utl::error FLW 241 "[$inst getName] is clocked from '$root'"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                           [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order
# The spine is cut west to east into one strip per chain with equal flop
# counts, and each strip is walked in bands of 5.4 um, alternating
# direction, so each link stays short.
set ::scan_band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

proc chain_order {flops chains} {
    set band $::scan_band
    set limit $::env(SCAN_CHAIN_LIMIT)
    set count [llength $flops]
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $limit} {
        utl::error FLW 242 "$count flops need chains of $length, above $limit"
    }
    set flops [lsort -integer -index 1 $flops]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set keyed {}
        foreach flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        lappend orders [lmap item $keyed { lindex $item 2 }]
    }
    return $orders
}

# A chain that ends on the first stage of a synchronizer would feed an
# asynchronous capture straight to scan_out, so such a flop trades places
# with the last flop that is not one.
proc settle_end {order} {
    set last [expr {[llength $order] - 1}]
    if {![string match *stage1* [[lindex $order $last] getName]]} {
        return $order
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1* [[lindex $order $index] getName]]} {
            set swap [lindex $order $index]
            lset order $index [lindex $order $last]
            lset order $last $swap
            return $order
        }
    }
    utl::error FLW 243 "chain holds only synchronizer first stages"
}

# A spare flop at a chain end is timed as a port register, and those in
# the margins are clocked well after the mean, so a spare at either end
# trades places with the nearest flop that is not a spare.
proc spares_inside {order} {
    set last [expr {[llength $order] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        if {![string match spare_* [[lindex $order $end] getName]]} {
            continue
        }
        for {set index [expr {$end + $step}]} {$index >= 0 && $index <= $last} {incr index $step} {
            if {![string match spare_* [[lindex $order $index] getName]]} {
                set swap [lindex $order $index]
                lset order $index [lindex $order $end]
                lset order $end $swap
                break
            }
        }
    }
    return $order
}

set plan {}
set orders [chain_order [dict get $domains clk] [llength $core_chains]]
foreach chain $core_chains order $orders {
    lappend plan $chain [settle_end [spares_inside $order]]
}
set orders [chain_order [dict get $domains pclk] 1]
lappend plan $apb_chain [settle_end [spares_inside [lindex $orders 0]]]

# Links
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {chain order} $plan {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domain [expr {$chain == $apb_chain ? "pclk" : "clk"}]
    foreach inst $order {
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $source
        }
        puts $order_file "$chain $domain [$inst getName]"
    }

    # Chain end
    # The RTL ties the top's scan outputs low. Where synthesis put a port
    # buffer behind the tie, the buffer now takes the chain, and a tie
    # that drives nothing more is dropped.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    set driver ""
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $source
    } else {
        $port connect $source
    }
    set loads 0
    foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    puts "scan chain $chain ($domain): [llength $order] flops"
}
close $order_file
