# ==============================================================================
# vsu_lane_budgets.sdc: values of the lane's port budgets in the bin91 speed bin
# ==============================================================================

# The lane's constraints by mode read these values, in ns from the mean clock
# arrival at the lane's registers. The broadcast and the results keep release
# 2.0's shares. The products give the lane 0.3 ns of the DP tree's first stage,
# which kept 0.9 ns in the flat timing of trial B1, where the lane's own
# output path read 0.07 ns at 9.5 ns.
set lane_budget(operands_in)    5.5
set lane_budget(products_out)   9.2
set lane_budget(results_out)    9.0
set lane_budget(reset_in)       6.0
set lane_budget(scan_in)        5.5
set lane_budget(scan_out)       9.0
set lane_budget(test_in)        6.0
