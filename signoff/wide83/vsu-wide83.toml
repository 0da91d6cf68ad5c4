# ==============================================================================
# vsu-wide83.toml: sign-off configuration of the wide83 top
# ==============================================================================

include = ["signoff/vsu.limits.toml", "signoff/vsu.timing.toml", "variants/wide83/vsu.signoff.toml"]
name    = "vsu-wide83"
design  = "variants/wide83/design.json"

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
build      = "build/wide83"
lane_views = "$build/vsu_lane/routed"

[files]
synth = "$build/vsu/synth/netlist.v"
def   = "$build/vsu/final.def"
gds   = "$build/vsu/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The lane is timed by its routed views, one for each corner, each written in
# a session of that corner alone. The early run in CI, which has no routed
# lane, takes the placed lane's views (-D lane_views=...), and a build folder
# of another variant is named by -D build=....
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$build/tree/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$build/tree/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "vsu_lane"
lef  = "$lane_views/vsu_lane.lef"
gds  = "$build/vsu_lane/final.gds"
report = "build/signoff/vsu_lane-wide83/report.json"
lib  = { ss_100C_1v60 = "$lane_views/vsu_lane_ss_100C_1v60.lib", ss_n40C_1v60 = "$lane_views/vsu_lane_ss_n40C_1v60.lib", tt_025C_1v80 = "$lane_views/vsu_lane_tt_025C_1v80.lib", ff_n40C_1v95 = "$lane_views/vsu_lane_ff_n40C_1v95.lib", ff_100C_1v95 = "$lane_views/vsu_lane_ff_100C_1v95.lib" }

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
names  = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot[0]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "the slave decodes ahb_haddr[15:0] only, takes a transfer on ahb_htrans[1] alone, serves bursts as single transfers and reads only the privilege bit of the protection, as the interface specification's map states; the bus keeps its full width for the fabric"

# ------------------------------------------------------------------------------
# Goals of the grade
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 12.0

# Release 2.0's outline, 2,348.76 x 1,565.84 um
[[goal]]
figure = "die_area_um2"
max    = 3677782.36

# Release 3.1's caps scaled to 12.0 ns: the memories' stated 30.0 mW stay,
# the rest of 66.0 mW and the 4.70 mW clock network scale by 11/12.
[[goal]]
figure = "power_mw"
max    = 63.0

[[goal]]
figure = "clock_power_mw"
max    = 4.31

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every top pin as in release 2.0's routed DEF, supply pins included, and its
# outline
[frozen]
start  = "build/compact/vsu/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps release 2.0's outline and every top pin's place, layer and size, so that the SoC's floorplan and routing stay"
