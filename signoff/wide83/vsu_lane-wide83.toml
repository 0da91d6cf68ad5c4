# ==============================================================================
# vsu_lane-wide83.toml: sign-off configuration of the wide83 lane
# ==============================================================================

include = ["signoff/vsu_lane.limits.toml", "signoff/vsu_lane.timing.toml", "variants/wide83/vsu_lane.signoff.toml"]
name    = "vsu_lane-wide83"
design  = "variants/wide83/vsu_lane.json"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's ends of -40 to 100 °C. Its extraction rules have no temperature,
# so each slow corner takes the maximum RC and each fast one the minimum.
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "ss_n40C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

[[corner]]
name = "ff_100C_1v95"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[vars]
build = "build/wide83"

[files]
synth = "$build/vsu_lane/synth/netlist.v"
def   = "$build/vsu_lane/final.def"
gds   = "$build/vsu_lane/final.gds"

# ------------------------------------------------------------------------------
# Memories of the top, for the testbench
# ------------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$build/tree/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["$build/tree/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
files    = ["$build/tree/tb/vsu_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ------------------------------------------------------------------------------
# Goals of the grade
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 12.0
