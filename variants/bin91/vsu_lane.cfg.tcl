# ==============================================================================
# vsu_lane.cfg.tcl: the lane's outline and pins in the bin91 speed bin
# ==============================================================================

# The shared settings of every stage first, then what this floorplan decides
source [file join [file dirname [info script]] .. .. flow vsu_lane.cfg.tcl]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Four lanes of 1,114 sites and the 180 um southwest column leave channels of
# about 32.9 um in the 2,327.6 um core. The lane routed at 11.0 ns in trial B4
# held 52,801 um2 of cells, which lies at 47.9% over 80 rows of that width.
# Release 2.0's width of 1,118 sites gave 47.69% over 80 rows, outside half a
# row of 48%, and would give 48.30% over 79, on the band's edge. At 1,111
# sites (trial B5) the lane met 48.14%, but the top's detailed route took
# 615 s instead of 24 s and its routed tree came 0.5 ns later.
set floorplan(width)            512.44
set floorplan(routed_cell_area) 52801

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ports on met2, west to east, in the order of the base lane. The clock comes
# first, at the west end, which mirrored lanes turn east. The order serves
# both orientations, as every lane takes the whole broadcast.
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

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Release 2.0's lane kept a quarter of the met2 tracks in hand after one met2
# edge near its centre was one track over (trial C1). At 1,114 sites one
# horizontal edge west of the centre was one track over after repair (trial
# B6, 15 of 14), so met1 keeps a quarter in hand too.
set route(adjustments)          {met1 0.25 met2 0.25 met3 0.1 met4 0.15}

# Hold is repaired to 0.13 ns, which leaves the lane's sign-off hold at ff
# above release 1.0's 0.081 ns. Layouts C4 and C12 read 0.076 and 0.074 ns
# there, on operand inputs into clock-gated registers, where the flow's own
# session read about 0.04 ns more, as it times both corners at once against
# one reference register for the port budgets.
set route(hold_margin)          0.13
