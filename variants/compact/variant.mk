# ==============================================================================
# variant.mk: make settings of the compact variant
# ==============================================================================

# The ECO and finish stages extract the routed DEF in an OpenROAD session, as
# sign-off does. The layout session's own extraction gave some clock nets 30
# to 46% less capacitance than sign-off's on layout C4, which hid a hold
# miss of 0.019 ns at ff behind the flow's +0.110 ns.
EXTRACTION := def
