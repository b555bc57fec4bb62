# ------------------------------------------------------------------
# partitions.tcl : the eight port partitions into their slots
# ------------------------------------------------------------------

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]

foreach slot $floorplan_partitions {
    lassign $slot name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $floorplan_partition_master} {
        utl::error FLW 211 "no partition $name of $floorplan_partition_master"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts "partition $name at $x $y $orient"
}

# No other macro may stand at this level
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $floorplan_partition_master} {
        utl::error FLW 212 "unexpected macro [$inst getName] ([$master getName])"
    }
}
