# ==============================================================================
# floorplan_targets.tcl: the floorplan check's targets in the bin91 speed bin
# ==============================================================================

# Die of each level in um: release 2.0's outline of 3,677,782.36 um2 and the
# lane's outline at 48% over 80 rows
set target(vsu_die)             {2348.76 1565.84}
set target(vsu_lane_die)        {512.44 223.04}

# The lanes from west to east, lanes 0 and 2 mirrored, and the end of the
# lane's own port edge that holds its clock pin
set target(lane_orientations)   {MY R0 MY R0}
set target(lane_clock_end)      west

# Channels between lanes, the reach of the corner pins from the southwest
# corner, and the placed lane's utilization against its 48%, in points
set target(lane_channel_max)    40.0
set target(corner_reach)        200.0
set target(utilization_points)  4.0
