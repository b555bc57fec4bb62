# ------------------------------------------------------------------
# spare_picture.tcl : spare clusters over the routed layout
# ------------------------------------------------------------------

# Highlights, labels and rulers exist only in the GUI, so this script runs
# with -gui on an offscreen display.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# Cells and blocks only, without wires, straps, fill or names
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Rulers" visible true

# Spares by state, cluster names and the farthest cell. Used spares take
# the red highlight group, and a cluster with no spare left gets a red
# label because it no longer counts for reach.
set marks [open $::env(SPARE_MARKS)]
foreach line [split [read $marks] "\n"] {
    switch [lindex $line 0] {
        spare {
            lassign $line - name state
            select -type Inst -name $name -highlight [expr {$state eq "used" ? 4 : 0}]
        }
        cluster {
            lassign $line - name x y state
            set colour [expr {$state eq "serving" ? "yellow" : "red"}]
            gui::add_label $x [expr {$y + 1.0}] $name "bottom center" $colour 16
        }
        reach {
            lassign $line - x0 y0 x1 y1 distance
            gui::add_ruler $x0 $y0 $x1 $y1
            gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "reach $distance um" \
                "top center" white 16
        }
        "" {
        }
        default {
            error "cannot read mark '$line'"
        }
    }
}
close $marks

set die [ord::get_die_area]
gui::fit
save_image -area $die -width $::env(PICTURE_WIDTH) $::env(PICTURE)
