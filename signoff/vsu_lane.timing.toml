# ==============================================================================
# vsu_lane.timing.toml: lane modes, port budgets and port drive
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vsu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsu_lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Broadcast operands from the top's spine, and the scan input beside them
[[timing.port]]
name     = ["op_*", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 5.5]

# Products to the DP tree at the centre of the spine
[[timing.port]]
name      = ["prod"]
modes     = ["func"]
output_ns = [0.0, 9.5]

# Results to the write-back, and the scan output beside them
[[timing.port]]
name      = ["res", "res_wmask", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 9.0]

# Synchronized core reset from the top
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 6.0]

# In shift the top's pins take a fifth of the period and its routes as much
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drive and load of every port, as at the top
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10
