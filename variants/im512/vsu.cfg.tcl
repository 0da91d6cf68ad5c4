# ==============================================================================
# vsu.cfg.tcl: the top's floorplan in the im512 variant
# ==============================================================================

# Release 3.1's floorplan and stage settings, then what the 2 kbyte
# instruction macros change
source [file join [file dirname [info script]] .. lp91 vsu.cfg.tcl]
