# ==============================================================================
# clock_trunk.tcl: layout tool hook for the planned clock trunk's nets
# ==============================================================================

# laypnr keeps the trunk's nets, and the nets behind the gate drivers, to the
# trunk's layers (met4 and met5) with set_net_routing; the flow's own
# commands give them the wider rule only.
foreach net $::clock_trunk_nets {
    set_net_routing -layers $::clock_trunk(layers) [get_nets $net]
}
