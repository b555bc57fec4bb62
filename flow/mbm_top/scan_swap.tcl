# ------------------------------------------------------------------
# scan_swap.tcl : scan twins for the top's own flops
# ------------------------------------------------------------------

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# SDFH has pins that DFFHQN lacks, so each flop is built again under its
# own name with the same nets. Scan inputs stay open until the stitch.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
        continue
    }
    set target [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $target $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

# Flops left without a twin
# Only the two reset synchronizers keep plain flops, because their
# asynchronous clear has no scan twin and test_mode bypasses them.
set plain {}
set synchronizers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
        continue
    }
    if {![$master isSequential] || [string match SDFH* [$master getName]]} {
        continue
    }
    if {[string match DFFASRHQN* [$master getName]] && [string match -nocase *reset_sync* [$inst getName]]} {
        incr synchronizers
        continue
    }
    lappend plain "[$inst getName] ([$master getName])"
}
if {[llength $plain]} {
    utl::error FLW 221 "flops without a scan twin: [lrange $plain 0 9]"
}
if {$synchronizers != 4} {
    utl::error FLW 222 "expected the 4 flops of two reset synchronizers, found $synchronizers"
}
puts "scan swap: $swapped flops, $synchronizers synchronizer flops left plain"
