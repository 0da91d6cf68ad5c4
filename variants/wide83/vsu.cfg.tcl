# ==============================================================================
# vsu.cfg.tcl: the top's floorplan in the wide83 variant
# ==============================================================================

# Release 3.1's floorplan and stage settings
source [file join [file dirname [info script]] .. lp91 vsu.cfg.tcl]
