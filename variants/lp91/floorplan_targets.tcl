# ==============================================================================
# floorplan_targets.tcl: the floorplan check's targets in the lp91 variant
# ==============================================================================

# The speed bin's outline, lanes, channels and utilization
source [file join [file dirname [info script]] .. bin91 floorplan_targets.tcl]
