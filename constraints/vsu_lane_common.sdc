# ==============================================================================
# vsu_lane_common.sdc: lane port drive, loads and derates
# ==============================================================================

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

# Timing views are written with ::writing_views set, because the top times its
# own driver at each lane pin and would otherwise count it twice.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
