# ------------------------------------------------------------------
# port_regions.tcl : AXI4 output registers at the east end
# ------------------------------------------------------------------

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set ::region_dbu [$block getDbUnitsPerMicron]

proc to_dbu {values} {
    lmap value $values { expr {round($value * $::region_dbu)} }
}

# The register behind an output port, with the inverter or buffer
# between them, since the scan flop has only an inverted output.
proc output_cells {bterm} {
    set cells {}
    set net [$bterm getNet]
    for {set step 0} {$step < 3} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        lappend cells $driver
        set master [$driver getMaster]
        if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            return $cells
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# The AXI4 outputs leave from the east end of the spine, as planned.
# Placed by connectivity alone, their registers stood near the die
# centre, up to 355 um from their pins, and the flat timing of the
# outputs missed by 47 ps. The region also takes the east margin beside
# ports 3 and 7, where the AXI4 pins outside the spine stand. Other cells
# may share it.
lassign $floorplan_core core_x1 core_y1 core_x2 core_y2
lassign $floorplan_spine spine_x1 spine_y1 spine_x2 spine_y2
set depth $::env(PORT_REGION_DEPTH)
set boxes [list \
    [list [expr {$spine_x2 - $depth}] $spine_y1 $core_x2 $spine_y2] \
    [list $spine_x2 [expr {$spine_y1 - $depth / 2}] $core_x2 [expr {$spine_y2 + $depth / 2}]]]

set region [odb::dbRegion_create $block axi_out]
$region setRegionType INCLUSIVE
foreach box $boxes {
    odb::dbBox_create $region {*}[to_dbu $box]
}
set group [odb::dbGroup_create $region axi_out]

set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match axi_* [$bterm getName]]} {
        continue
    }
    foreach inst [output_cells $bterm] {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr count
        }
    }
}
if {$count == 0} {
    utl::error FLW 241 "no AXI4 output register found"
}
puts "region axi_out: $count cells"
