# ------------------------------------------------------------------
# clock_trunk.tcl : clk trunk, spine H-tree and column taps
# ------------------------------------------------------------------

source $::env(FLOORPLAN_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set ::trunk_dbu [$block getDbUnitsPerMicron]
set ::trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
if {$::trunk_master eq "NULL"} {
    utl::error FLW 261 "no trunk cell $::env(CLOCK_TRUNK_CELL)"
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Trunk buffer on the site grid, with a clock net on its output
proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    set site [expr {round(0.054 * $::trunk_dbu)}]
    set row [expr {round(0.270 * $::trunk_dbu)}]
    set origin [expr {round(1.08 * $::trunk_dbu)}]
    set x [expr {round($x * $::trunk_dbu / $site) * $site}]
    set y [expr {$origin + round(($y * $::trunk_dbu - $origin) / $row) * $row}]
    $inst setLocation $x $y
    $inst setOrient [expr {(($y - $origin) / $row) % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_nets $output
    lappend ::trunk_insts $inst
    return $output
}

# ------------------------------------------------------------------
# Tap positions
# ------------------------------------------------------------------

# One tap per partition column, on the spine centre line under the
# column's clock pins. The first branch points stand midway between the
# two columns of each half, so every tap is the same wire length from
# the root.
set root_bterm [$block findBTerm clk]
set root_net [$root_bterm getNet]
set root_box [$root_bterm getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $::trunk_dbu}]
set root_y [expr {[$root_box yMin] / double($::trunk_dbu)}]
lassign $floorplan_spine spine_x1 spine_y1 spine_x2 spine_y2
set centre_y [expr {($spine_y1 + $spine_y2) / 2.0}]

set columns {}
foreach slot [lrange $floorplan_partitions 0 3] {
    set inst [$block findInst [lindex $slot 0]]
    lassign [pin_centre [$inst findITerm clk]] pin_x
    lappend columns [expr {$pin_x / double($::trunk_dbu)}]
}
set branches [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
                   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
puts "clock taps at x [join [lmap x $columns {format %.1f $x}] {, }], branches at [join [lmap x $branches {format %.1f $x}] {, }], y [format %.1f $centre_y]"

# ------------------------------------------------------------------
# Sinks by column
# ------------------------------------------------------------------

# Partitions go to their own column. Registers and clock gates go to the
# nearest tap, so each leaf tree stays under its column.
set sinks [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)$} [$inst getName] -> index
        dict lappend sinks [expr {$index % 4}] $iterm
        continue
    }
    lassign [pin_centre $iterm] x
    set x [expr {$x / double($::trunk_dbu)}]
    set best 0
    for {set column 1} {$column < 4} {incr column} {
        if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $best])} {
            set best $column
        }
    }
    dict lappend sinks $best $iterm
}
foreach iterm [$root_net getITerms] {
    $iterm disconnect
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

set ::trunk_nets {}
set ::trunk_insts {}

# Root below the pin in the north margin, then down the channel
# between ports 1 and 2 to the spine centre.
set root_out [trunk_buffer clk_trunk_root $root_x [expr {$root_y - 3.5}] $root_net]
set halves {}
foreach side {west east} offset {-1.0 1.0} {
    lappend halves [trunk_buffer clk_trunk_$side [expr {$root_x + $offset}] $centre_y $root_out]
}

# Branch points, one buffer for each column they feed
set taps {}
foreach column {0 1 2 3} {
    set half [lindex $halves [expr {$column / 2}]]
    set branch_x [lindex $branches [expr {$column / 2}]]
    set toward [expr {[lindex $columns $column] < $branch_x ? -1.0 : 1.0}]
    set leg [trunk_buffer clk_trunk_branch$column [expr {$branch_x + $toward}] $centre_y $half]
    set tap [trunk_buffer clk_tap$column [lindex $columns $column] $centre_y $leg]
    lappend taps $tap
    foreach iterm [dict get $sinks $column] {
        $iterm connect $tap
    }
    puts "tap $column: [llength [dict get $sinks $column]] sinks"
}

# ------------------------------------------------------------------
# Trunk wiring
# ------------------------------------------------------------------

# The trunk nets take twice the width and spacing. Their layers, M6 and
# M7, come from the clock layer range, which the router gives every
# clock net above the leaves. The tap nets are left to the tree builder,
# which rules them by level.
create_ndr -name clk_trunk -width *2 -spacing *2
set trunk_names {}
foreach net $::trunk_nets {
    if {[lsearch -exact $taps $net] >= 0} {
        continue
    }
    assign_ndr -ndr clk_trunk -net [$net getName]
    lappend trunk_names [$net getName]
}
set_dont_touch [get_cells [lmap inst $::trunk_insts { $inst getName }]]
set_dont_touch [get_nets [list [$root_net getName] {*}$trunk_names]]

# ------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------

# The gated trees are built first. The leaf trees above them, built by
# the flow's tree step on the tap nets and pclk, then take each gate's
# own delay into the balance. Built in one call, every gated register
# came one gate and its tree later than the others.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# The tree builder resizes cells across threshold voltages to balance the
# gated branches. Branches of another voltage than their neighbours scale
# apart between SS and FF, so the trees keep to LVT until the repair
# after them.
set_dont_use $::env(CLOCK_TREE_DONT_USE)
set tree_options [list -max_skew $::env(CLOCK_TREE_SKEW) -buf_list $::env(CTS_BUF_LIST)]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options

set tree_nets [lmap net $taps { $net getName }]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets {*}$tree_options]
puts "clock trunk: [llength $::trunk_insts] buffers, [llength $gated_nets] gated trees, leaf trees on [llength $tree_nets] nets"
