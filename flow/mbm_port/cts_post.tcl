# ------------------------------------------------------------------
# cts_post.tcl : SRAM clocks, budgets after the tree, repair
# ------------------------------------------------------------------

set block [ord::get_db_block]

# SRAM clocks on the register tree
# The two SRAMs of a bank take a clock buffer of their own, fed from the
# same node as the leaf buffer of the bank's address register, so they are
# clocked with that register. Hung on the leaf itself, their pin load broke
# the clock slew limit of the leaf's registers.
proc address_register {sram} {
    set net [[$sram findITerm {addr_in[0]}] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set input "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set input $pin
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no address register found for [$sram getName]"
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set bank_clocks [dict create]
foreach entry $::sram_clocks {
    set sram [$block findInst [lindex $entry 0]]
    set leaf [[[address_register $sram] findITerm CLK] getNet]
    dict lappend bank_clocks [$leaf getName] $sram
}

set index 0
dict for {leaf_name srams} $bank_clocks {
    set leaf_driver [[$block findNet $leaf_name] getFirstOutput]
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach sram $srams {
        [$sram findITerm clk] connect $net
    }
    lassign [[$leaf_driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $srams] SRAMs on [$buffer getName], beside [[$leaf_driver getInst] getName]"
    incr index
}
global_connect
detailed_placement

# Budgets from the mean clock arrival
source [file join [file dirname [file normalize [info script]]] repair_steps.tcl]
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
