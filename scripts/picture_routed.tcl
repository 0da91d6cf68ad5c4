# ==============================================================================
# picture_routed.tcl: small picture of a routed level
# ==============================================================================

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(PICTURE_MACRO_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires on every layer, with the supply straps and fill left out so
# that the routing and the macros show at this size
save_image -width 800 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/li1 false} \
    $::env(PICTURE_PNG)
