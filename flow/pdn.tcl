# ==============================================================================
# pdn.tcl: supply nets and power grid
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

set power_pattern  "^([join [concat $kit(power_pins) $pdn(power_net)] |])$"
set ground_pattern "^([join [concat $kit(ground_pins) $pdn(ground_net)] |])$"

add_global_connection -net $pdn(power_net)  -pin_pattern $power_pattern  -power
add_global_connection -net $pdn(ground_net) -pin_pattern $ground_pattern -ground
global_connect

set_voltage_domain -power $pdn(power_net) -ground $pdn(ground_net)

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -pins $pdn(pin_layers)

add_pdn_stripe -grid core -layer $pdn(rail_layer) -width $pdn(rail_width) -followpins

add_pdn_stripe -grid core -layer $pdn(strap_layer) -width $pdn(strap_width) \
    -pitch $pdn(strap_pitch) -offset $pdn(strap_offset)
add_pdn_connect -grid core -layers [list $pdn(rail_layer) $pdn(strap_layer)]

if {[info exists pdn(top_layer)]} {
    # The top straps run to the west and east die edges, where their ends are
    # the supply pins.
    add_pdn_stripe -grid core -layer $pdn(top_layer) -width $pdn(top_width) \
        -pitch $pdn(top_pitch) -offset $pdn(top_offset) -extend_to_boundary
    add_pdn_connect -grid core -layers [list $pdn(strap_layer) $pdn(top_layer)]
}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Memories and lanes bring their supply on met4, which the top straps join.
foreach {name cells} [array get pdn_macro] {
    define_pdn_grid -name $name -macro -cells $cells -halo $pdn(macro_halo) -grid_over_boundary
    add_pdn_connect -grid $name -layers [list $pdn(strap_layer) $pdn(top_layer)]
}

pdngen

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

check_supplies [list $pdn(power_net) $pdn(ground_net)] -floorplanning
write_db $::env(FLOW_OUT)
