# ==============================================================================
# vsu_lane.cfg.tcl: the lane's outline and pins in the lp91 variant
# ==============================================================================

# The speed bin's lane, whose RTL the power recovery leaves as it is
source [file join [file dirname [info script]] .. bin91 vsu_lane.cfg.tcl]
