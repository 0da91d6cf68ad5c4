# ==============================================================================
# vsu_lane.toml: sign-off configuration of the im512b lane
# ==============================================================================

include = ["signoff/vsu_lane.limits.toml", "signoff/vsu_lane.timing.toml", "variants/im512/vsu_lane.signoff.toml"]
name    = "vsu_lane-im512b"
design  = "build/im512b/vsu_lane.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/im512b/vsu_lane/synth/netlist.v"
def   = "build/im512b/vsu_lane/final.def"
gds   = "build/im512b/vsu_lane/final.gds"

# ------------------------------------------------------------------------------
# Memories of the top, for the testbench
# ------------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["build/im512b/tree/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]


# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the lane's chain is stitched by location after the first global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane has no reset synchronizer or test logic of its own; the port keeps the lane's pin list the same as the top's test signals"

# ------------------------------------------------------------------------------
# Lane testbench
# ------------------------------------------------------------------------------

# The top's testbench sees the lane only through the top's own valid
# pipeline, so a bench at the lane's ports checks when each stage loads and
# holds.
[[extra_bench]]
top      = "vsu_lane_tb"
files    = ["build/im512b/tree/tb/vsu_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ------------------------------------------------------------------------------
# Goals of the 512-instruction derivative
# ------------------------------------------------------------------------------

# Release 3.1's core period, under the locked 12.0 ns
[[goal]]
figure = "period_ns"
max    = 11.0
