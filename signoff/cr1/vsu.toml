# ==============================================================================
# vsu.toml: sign-off configuration of change request 1 on the compact top
# ==============================================================================

include = ["signoff/vsu.limits.toml", "signoff/vsu.timing.toml", "variants/compact/vsu.signoff.toml"]
name    = "vsu-cr1"
design  = "eco/cr1/design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/cr1/synth/netlist.v"
def   = "build/cr1/vsu/final.def"
gds   = "build/cr1/vsu/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The lane is timed by its routed views. The early run in CI, which has no
# routed lane, takes the placed lane's views (-D lane_views=...).
[vars]
lane_views = "build/compact/vsu_lane/routed"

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
gds  = "build/compact/vsu_lane/final.gds"
report = "build/signoff/vsu_lane-compact/report.json"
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
# Goals of the compact variant
# ------------------------------------------------------------------------------

# The derived outline, 2,348.76 x 1,565.84 um
[[goal]]
figure = "die_area_um2"
max    = 3677782.36

# Release 1.0's power at the typical corner in the workload, and its clock
# network's share
[[goal]]
figure = "power_mw"
max    = 77.2

[[goal]]
figure = "clock_power_mw"
max    = 5.711

# ------------------------------------------------------------------------------
# Change in metal
# ------------------------------------------------------------------------------

# Everything but the wiring of the changed nets stays as released: cells,
# places, fill, clock tree, pins and outline, and every metal and via layer.
# The exceptions are the nets whose pins the change moved, each routed again:
#   ahb_hprot[1]       the privilege bit, now into spare_24_1 (inv_2)
#   net4966            ahb_haddr[0]'s buffer, now into spare_24_5 (mux2_2) in place of the word check
#   net5020            ahb_hwrite's buffer, tapped by spare_24_3 (nand2_2)
#   cr1_hprot_n        new, spare_24_1 to spare_24_3
#   cr1_write_allowed  new, spare_24_3 to spare_24_5's select
#   cr1_haddr0         new, spare_24_5 to the word check _13681_
#   spare_24_low       the used group's low tie, which left the three used cells
#   spare_24_high      the used group's high tie, new, into spare_24_5's A0
[frozen]
start  = "build/compact/vsu/final.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = ["ahb_hprot[1]", "net4966", "net5020", "cr1_hprot_n", "cr1_write_allowed", "cr1_haddr0", "spare_24_low", "spare_24_high"]
reason = "change request 1 joins spare cells of group 24 into the slave's word check; ahb_hprot[1] gains its spare inverter, the buffered ahb_haddr[0] and ahb_hwrite nets gain the spare mux and nand, three new nets join the spares and the word check, and the group's low tie loses the used inputs while its high tie feeds the mux; these nets alone are routed again"
