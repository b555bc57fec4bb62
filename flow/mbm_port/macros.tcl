# ------------------------------------------------------------------
# macros.tcl : SRAM banks, channel mouths and register fences
# ------------------------------------------------------------------

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Banks by shared address
# The two SRAMs of a bank share their address net, and the banks are
# ordered by the name of their first SRAM.
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan_macro_master} {
        continue
    }
    set address [[$inst findITerm {addr_in[0]}] getNet]
    dict lappend banks [$address getName] $inst
}
if {[dict size $banks] != 2} {
    error "expected two SRAM banks, found [dict size $banks]"
}

set ordered {}
dict for {address members} $banks {
    if {[llength $members] != 2} {
        error "bank on $address holds [llength $members] SRAMs"
    }
    set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
    lappend ordered [list [[lindex $members 0] getName] $members]
}
set ordered [lsort -index 0 $ordered]

# Placement
foreach slot $floorplan_macros {
    lassign $slot name bank x y orient
    set side [expr {[string match *_west $name] ? 0 : 1}]
    set inst [lindex [lindex $ordered $bank] 1 $side]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] in $name at $x $y $orient"
}

# Channel mouths
# Soft blockages keep global placement out and still admit repair buffers.
foreach mouth $floorplan_mouths {
    lassign $mouth bank box
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# Bank registers
# The flops that drive a bank's SRAM inputs, and those loaded straight from
# its read data, are fenced into the bank channel so that the 128-bit
# buses stay between the two macros. The scan flops have only an inverted
# output, so the inverters between a flop and its SRAM pin are fenced with
# it. Left free, they were placed east of the bank and every write data bit
# crossed the macro twice on M6.
proc bank_registers {sram} {
    set found {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set passed {}
            for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend found $inst {*}$passed
                    break
                }
                if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
                    break
                }
                lappend passed $inst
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
        } else {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
            }
        }
    }
    return [lsort -unique $found]
}

foreach channel $floorplan_channels {
    lassign $channel bank box
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block bank${bank}_channel]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region bank${bank}_registers]
    set members {}
    foreach sram [lindex [lindex $ordered $bank] 1] {
        lappend members {*}[bank_registers $sram]
    }
    foreach inst [lsort -unique $members] {
        $group addInst $inst
    }
    puts "bank $bank channel: [llength [lsort -unique $members]] registers and inverters"
}
