# ----------------------------------------------------------------------
# picture.tcl                 Layout picture from a DEF
# ----------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(INPUT)

# The supply straps would hide the placement
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(OUTPUT)
