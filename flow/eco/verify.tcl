# ------------------------------------------------------------------
# verify.tcl : design rules around the spliced patch nets
# ------------------------------------------------------------------

proc fail {message} {
    puts "ECO FAIL $message"
    exit 1
}

foreach name {ECO_LEFS ECO_PATCHED_DEF ECO_NETS ECO_VERIFY_DRC ECO_PATCHED_ODB ECO_PATCHED_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "variable $name is not set"
    }
}
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

# ==================================================================
# Area of the patch nets
# ==================================================================

# Every net is regular again here, so the check also sees the spliced
# wires against the wires that the ECO session held as special.
set handle [open $::env(ECO_NETS)]
set names [regexp -all -inline {\S+} [read $handle]]
close $handle

set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set boxes {}
set routed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "patch net $name is not in the patched DEF"
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        puts "eco: $name is left without pins"
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "patch net $name has no wire in the patched DEF"
    }
    set box [$wire getBBox]
    lappend routed $name
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# ==================================================================
# Check each net's area
# ==================================================================

set violations 0
set index 0
file delete -force $::env(ECO_VERIFY_DRC)
foreach box $boxes {
    set report $::env(ECO_VERIFY_DRC).[incr index]
    drt::check_drc -box $box -output_file $report
    set handle [open $report]
    set count [llength [regexp -all -inline {violation type} [read $handle]]]
    close $handle
    exec cat $report >> $::env(ECO_VERIFY_DRC)
    file delete $report
    puts "eco: [lindex $routed [expr {$index - 1}]] area $box, $count violations"
    incr violations $count
}
if {$violations} {
    fail "$violations violations around the patch nets in the patched DEF, see $::env(ECO_VERIFY_DRC)"
}
puts "eco: no violation around [llength $routed] routed patch nets"

# ==================================================================
# Database and netlist of the patched layout
# ==================================================================

# Cells without signal pins (taps, fill, decaps) are left out of the
# netlist, as in the flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_db $::env(ECO_PATCHED_ODB)
write_verilog -remove_cells $physical $::env(ECO_PATCHED_NETLIST)
puts "eco: wrote $::env(ECO_PATCHED_ODB) and $::env(ECO_PATCHED_NETLIST)"
