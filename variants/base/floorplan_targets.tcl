# ==============================================================================
# floorplan_targets.tcl: the floorplan check's targets in the base variant
# ==============================================================================

# Die of each level in um: the top's outline of release 1.0 and the lane's
# outline at 48%
set target(vsu_die)             {2700.0 1800.0}
set target(vsu_lane_die)        {601.22 187.68}

# The lanes from west to east, each with its port edge facing north, and the
# end of the lane's own port edge that holds its clock pin
set target(lane_orientations)   {R0 R0 R0 R0}
set target(lane_clock_end)      west

# Channels between lanes, the reach of the corner pins from the southwest
# corner, and the placed lane's utilization against its 48%, in points
set target(lane_channel_max)    40.0
set target(corner_reach)        200.0
set target(utilization_points)  4.0
