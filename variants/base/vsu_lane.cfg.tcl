# ==============================================================================
# vsu_lane.cfg.tcl: the lane's outline and pins in the base variant
# ==============================================================================

# The shared settings of every stage first, then what this floorplan decides
source [file join [file dirname [info script]] .. .. flow vsu_lane.cfg.tcl]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The height follows from the routed cell area at 48%, to the nearest row.
# The routed lane with spare cells (layout R1) held 52,125 um2 of cells with
# its tree, repair buffers and taps, which at a 597 um width lay half a row
# from either row count. A width of 1,307 sites puts that area at 48% over 67
# whole rows. Four lanes and the 180 um southwest column then leave channels
# of (2,680 - 180 - 4 x 601.2) / 3 = 31.7 um in the top's south band.
set floorplan(width)            601.22
set floorplan(routed_cell_area) 52100

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ports on met2, west to east. The clock comes first, at the west end, where
# the top's trunk arrives.
set floorplan(pin_order) [list \
    {clk} \
    {rst_n scan_en test_mode scan_in} \
    {op_valid op_wmask op_code* op_sat op_sel_a* op_sel_b* op_sel_c* op_neg* op_abs*} \
    [operand_pins op_a] \
    [operand_pins op_b] \
    [operand_pins op_c] \
    {prod*} \
    {res_wmask res*} \
    {scan_out}]
