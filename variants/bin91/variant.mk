# ==============================================================================
# variant.mk: make settings of the bin91 speed bin
# ==============================================================================

# The ECO and finish stages extract the routed DEF, as in the compact variant.
EXTRACTION := def

# Release 2.1's function: change request 1's patches, then the bin's own
TREE_PATCHES := eco/cr1/rtl.patch eco/cr1/tb.patch $(wildcard variants/bin91/rtl.patch variants/bin91/tb.patch)

# The patched testbenches take the core period as a plusarg and print it.
CHECK_PERIOD_PRINTED := 1

# The top's signal pins are placed from release 2.0's record.
vsu_FLOORPLAN_FILES := variants/bin91/top_pins.txt

# Checks of the bin beside the shared ones, on the placed and the final
# layout: the top's pins against release 2.0's, and change request 1's
# user-mode run on the netlists
VARIANT_CHECKS := check-pins bin91-user-mode

# make signoff also builds release 2.0's routed top, against which sign-off's
# [frozen] holds the bin's pins and outline, and runs the floorplan checks,
# whose report the release 3.0 comparison reads.
SIGNOFF_PREREQS := release-2-0-def
SIGNOFF_CHECKS  := lane-check top-check
