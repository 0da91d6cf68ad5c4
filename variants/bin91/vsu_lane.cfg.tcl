# ==============================================================================
# vsu_lane.cfg.tcl: the lane's outline and pins in the bin91 speed bin
# ==============================================================================

# The shared settings of every stage first, then what this floorplan decides
source [file join [file dirname [info script]] .. .. flow vsu_lane.cfg.tcl]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The lane row sets the width, as in release 2.0: four lanes of 1,118 sites
# and the 180 um southwest column leave channels of 30.5 um in the 2,327.6 um
# core. The lane routed at 11.0 ns in trial B3 held 53,091 um2 of cells,
# which lies at 48.0% over 79 rows of that width.
set floorplan(width)            514.28
set floorplan(routed_cell_area) 53091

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

# The narrower lane packs the same logic into 79 rows, and one met2 edge near
# its centre was one track over after repair (trial C1), so met2 keeps a
# quarter of its tracks in hand instead of 0.3.
set route(adjustments)          {met1 0.3 met2 0.25 met3 0.1 met4 0.15}

# Hold is repaired to 0.13 ns, which leaves the lane's sign-off hold at ff
# above release 1.0's 0.081 ns. Layouts C4 and C12 read 0.076 and 0.074 ns
# there, on operand inputs into clock-gated registers, where the flow's own
# session read about 0.04 ns more, as it times both corners at once against
# one reference register for the port budgets.
set route(hold_margin)          0.13
