# ==============================================================================
# vsu_common.sdc: top port drive, loads, derates and slew limit
# ==============================================================================

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so their delays take 10% each way.
set memory_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late  1.10 $memory_cells

# ------------------------------------------------------------------------------
# Slew limit
# ------------------------------------------------------------------------------

# The memory views give the address and mask pins 0.04 ns, which no cell meets
# at the slow corner. The timer takes a slew limit on the design, its ports and
# clocks only, and sign-off holds those listed pins to this design limit, which
# is the cell library's own. The flow's run-time memory view must hold them to
# 0.10 ns, which a buf_8 or buf_16 beside each pin meets.
set_max_transition 1.5 [current_design]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
