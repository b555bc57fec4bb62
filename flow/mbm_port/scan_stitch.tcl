# ------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location after a first placement
# ------------------------------------------------------------------

# First placement
# The pins are fixed by the floorplan, so the stock step places nothing
# here. A quick placement without timing gives the flop locations.
global_placement -density $::env(PLACE_DENSITY)

# Spare clusters go in first, so that their flops join the chains
source $::env(SPARE_TCL)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $limit} {
    error "$count flops need chains of $length, above $limit"
}

# Order
# The core is cut west to east into one strip per chain, with equal flop
# counts. Each chain runs north through the west half of its strip and
# back south through the east half, in bands of alternating direction, so
# that it starts and ends at its pins on the spine edge.
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set flops [lsort -integer -index 1 $flops]
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        if {[llength $keyed] < $middle} {
            set rank $row
        } else {
            set rank [expr {1000000 - $row}]
        }
        set key [expr {$rank % 2 ? -$x : $x}]
        lappend keyed [list [expr {[llength $keyed] < $middle ? 0 : 1}] $rank $key $inst]
    }
    # lsort is stable, so sorting by the minor keys first gives the order.
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered [lmap item $keyed {lindex $item 3}]

    # Links
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $ordered {
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $source
        }
        puts $order_file "$chain [$inst getName]"
    }

    # Chain end
    # The RTL ties scan_out low, so the tie cell is dropped once the port
    # moves to the last flop of its chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $source
    if {[llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    puts "scan chain $chain: [llength $ordered] flops"
}
close $order_file
