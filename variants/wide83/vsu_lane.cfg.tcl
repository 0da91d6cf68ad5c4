# ==============================================================================
# vsu_lane.cfg.tcl: the lane's outline and pins in the wide83 variant
# ==============================================================================

# Release 3.1's lane floorplan and stage settings
source [file join [file dirname [info script]] .. lp91 vsu_lane.cfg.tcl]

