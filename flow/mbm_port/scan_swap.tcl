# ------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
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
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
        continue
    }
    if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"
