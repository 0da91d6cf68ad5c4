# ==============================================================================
# picture.tcl: small picture of a placed level
# ==============================================================================

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(PICTURE_MACRO_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Standard cells are too small to draw at this size, so their density is shown
# as a heat map between the macros.
save_image -width 1000 \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {Layers/li1 false} \
    -display_option {Layers/met1 false} \
    -display_option {Layers/met2 false} \
    -display_option {Layers/met3 false} \
    -display_option {Layers/met4 false} \
    -display_option {Layers/met5 false} \
    $::env(PICTURE_PNG)
