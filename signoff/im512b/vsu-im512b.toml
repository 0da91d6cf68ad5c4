# ==============================================================================
# vsu-im512b.toml: sign-off configuration of the im512b top
# ==============================================================================

# The top's limits with the 2 kbyte memories alone stated, in place of
# signoff/vsu.limits.toml, which states the 1 kbyte part that this top no
# longer holds. The file's stem is not vsu, so that the lock asks for this
# limits file alone.
include = ["signoff/vsu-im512.limits.toml", "signoff/vsu.timing.toml", "variants/im512/vsu.signoff.toml"]
name    = "vsu-im512b"
design  = "build/im512b/design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/im512b/vsu/synth/netlist.v"
def   = "build/im512b/vsu/final.def"
gds   = "build/im512b/vsu/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The lane is timed by its routed views. The early run in CI, which has no
# routed lane, takes the placed lane's views (-D lane_views=...).
[vars]
lane_views = "build/im512b/vsu_lane/routed"

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/im512b/tree/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Release 2.0's routed top, which [frozen] reads, holds the 1 kbyte part.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/im512b/tree/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "vsu_lane"
lef  = "$lane_views/vsu_lane.lef"
gds  = "build/im512b/vsu_lane/final.gds"
report = "build/signoff/vsu_lane-im512b/report.json"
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
names  = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot[0]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "the slave decodes ahb_haddr[15:0] only, takes a transfer on ahb_htrans[1] alone, serves bursts as single transfers and reads only the privilege bit of the protection, as the interface specification's map states; the bus keeps its full width for the fabric"

# ------------------------------------------------------------------------------
# Goals of the 512-instruction derivative
# ------------------------------------------------------------------------------

# Release 3.1's core period, under the locked 12.0 ns
[[goal]]
figure = "period_ns"
max    = 11.0

# Release 2.0's outline, 2,348.76 x 1,565.84 um
[[goal]]
figure = "die_area_um2"
max    = 3677782.36

# Release 3.1's 62.98 mW with 6.0 mW more stated memory power and 0.57 mW more
# Liberty power of the 2 kbyte instruction macros, and release 3.1's 0.8 mW
# allowance. A gate left open on a fetch or port-0 port costs 1.61 mW or more.
[[goal]]
figure = "power_mw"
max    = 70.4

# Release 3.1's cap, as both macros' clock pins load the tree alike
[[goal]]
figure = "clock_power_mw"
max    = 4.70

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every top pin as in release 2.0's routed DEF, supply pins included, and its
# outline
[frozen]
start  = "build/compact/vsu/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative keeps release 2.0's outline and every top pin's place, layer and size, so that the SoC's floorplan and routing stay"
