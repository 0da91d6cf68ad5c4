# ==============================================================================
# picture_clock.tcl: the routed clock nets of a level over its floorplan
# ==============================================================================

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(PICTURE_MACRO_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Clock wires alone, with the macros and hardened blocks as outlines: the
# trunk on met4 and met5, the taps and the leaf nets. Cells, signal nets and
# the supply straps are left out.
save_image -width 1200 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Reset false} \
    -display_option {Nets/Scan false} \
    -display_option {Nets/Clock true} \
    -display_option {Layers/li1 false} \
    $::env(PICTURE_PNG)
