# ------------------------------------------------------------------
# picture.tcl : layout picture of a saved stage
# ------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
