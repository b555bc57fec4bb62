# ------------------------------------------------------------------
# load.tcl : routed top at both corners for an ECO stage
# ------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)

# The port budgets take their reference from the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------
# Frozen cells
# ------------------------------------------------------------------

# No clock cell, clock gate or flop may be added, removed, moved or
# resized. Every cell that drives a clock net, every sequential cell and
# the partitions are kept from the repairs, and so are the clock nets.
set block [ord::get_db_block]
set frozen_cells [dict create]
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set frozen_cells [$iterm getInst] 1
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        dict set frozen_cells $inst 1
    }
}
foreach inst [dict keys $frozen_cells] {
    $inst setDoNotTouch 1
}
if {$clock_nets < 100 || [dict size $frozen_cells] < 6000} {
    utl::error FLW 301 "$clock_nets clock nets and [dict size $frozen_cells] frozen cells found"
}
puts "frozen: [dict size $frozen_cells] cells, $clock_nets clock nets"
