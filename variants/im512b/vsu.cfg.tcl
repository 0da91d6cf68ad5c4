# ==============================================================================
# vsu.cfg.tcl: the top's floorplan in the im512b variant
# ==============================================================================

# Release 4.0's floorplan and stage settings, then what release 4.1 changes in
# the top's layout
source [file join [file dirname [info script]] .. im512 vsu.cfg.tcl]
