# ==============================================================================
# vsu_lane.cfg.tcl: the lane's outline and pins in the im512b variant
# ==============================================================================

# Release 3.1's lane, unchanged, as in release 4.0
source [file join [file dirname [info script]] .. im512 vsu_lane.cfg.tcl]
