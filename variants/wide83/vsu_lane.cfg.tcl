# ==============================================================================
# vsu_lane.cfg.tcl: the lane's outline and pins in the wide83 variant
# ==============================================================================

# Release 3.1's lane floorplan and stage settings
source [file join [file dirname [info script]] .. lp91 vsu_lane.cfg.tcl]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Mapped against the cold corner, the lane routed in trial W2 held 53,289 um2
# of cells, 48.31% of release 3.1's 1,114 sites over 80 rows. Two more sites
# give 48.22% on the same rows.
set floorplan(width)            513.36
set floorplan(routed_cell_area) 53289
