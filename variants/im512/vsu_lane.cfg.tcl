# ==============================================================================
# vsu_lane.cfg.tcl: the lane's outline and pins in the im512 variant
# ==============================================================================

# Release 3.1's lane, unchanged
source [file join [file dirname [info script]] .. lp91 vsu_lane.cfg.tcl]
