# ----------------------------------------------------------------------
# image.tcl                   Picture of a top level stage
# ----------------------------------------------------------------------
# The picture is drawn from DEF, since the viewer reads no database of the
# layout tool. Supply wires are hidden, or they cover the spine's cells.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(INPUT)

save_image -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(OUTPUT)
