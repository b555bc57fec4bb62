# ------------------------------------------------------------------
# picture.tcl : image of a placed top with its partitions
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# Cells and partitions, without the supply straps
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
