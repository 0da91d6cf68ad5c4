# ==============================================================================
# floorplan_targets.tcl: the floorplan check's targets in the im512b variant
# ==============================================================================

# Release 4.0's targets: release 3.1's outline, lanes, channels and utilization
source [file join [file dirname [info script]] .. im512 floorplan_targets.tcl]
