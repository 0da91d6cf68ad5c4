# ==============================================================================
# vsu.toml: sign-off configuration of the top level, base variant
# ==============================================================================

include = ["signoff/vsu.limits.toml", "signoff/vsu.timing.toml", "variants/base/vsu.signoff.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/base/vsu/synth/netlist.v"
def   = "build/base/vsu/final.def"
gds   = "build/base/vsu/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The lane is timed by its routed views. The early run in CI, which has no
# routed lane, takes the placed lane's views (-D lane_views=...).
[vars]
lane_views = "build/base/vsu_lane/routed"

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "vsu_lane"
lef  = "$lane_views/vsu_lane.lef"
gds  = "build/base/vsu_lane/final.gds"
lib  = { slow = "$lane_views/vsu_lane_ss_100C_1v60.lib", typical = "$lane_views/vsu_lane_tt_025C_1v80.lib", fast = "$lane_views/vsu_lane_ff_n40C_1v95.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chains are stitched by location after the first global placement and joined to the lanes' chains"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the slave decodes ahb_haddr[15:0] only, takes a transfer on ahb_htrans[1] alone, and serves bursts as single transfers without regard to protection, as the interface specification's map states; the bus keeps its full width for the fabric"
