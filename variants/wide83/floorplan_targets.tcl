# ==============================================================================
# floorplan_targets.tcl: the floorplan check's targets in the wide83 variant
# ==============================================================================

# Release 3.1's outline, lanes, channels and utilization
source [file join [file dirname [info script]] .. lp91 floorplan_targets.tcl]

# The lane two sites wider, over the same 80 rows
set target(vsu_lane_die)        {513.36 223.04}
