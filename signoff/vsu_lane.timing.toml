# ==============================================================================
# vsu_lane.timing.toml: lane port drive and load
# ==============================================================================

# The modes and the port budgets follow from the floorplan, so each variant
# gives its own (variants/NAME/vsu_lane.signoff.toml).

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Drive and load of every port, as at the top
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10
