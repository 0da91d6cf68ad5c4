# ==============================================================================
# vsu.cfg.tcl: the top's floorplan in the base variant (release 1.0, layout R9)
# ==============================================================================

# The shared settings of every stage first, then what this floorplan decides
source [file join [file dirname [info script]] .. .. flow vsu.cfg.tcl]

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

# The first outline, 3:2 with the long side east-west. The north band takes
# two register macros and two channels (about 960 um) and the south band a
# lane (about 180 um), which leaves a spine of about 640 um.
set floorplan(die)                  {2700.0 1800.0}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Four lanes in a row, lane 0 in the west, flush with the south and east core
# edges, every one unmirrored with its clock pin at its west end. The
# southwest column holds the AHB slave, the reset synchronizers and the corner
# pins, and the channels take the rest.
set floorplan(lane_west_column)     180.0
set floorplan(lane_orientations)    {R0 R0 R0 R0}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The register macros as a 2 x 2 block near the west core edge, the
# instruction macros in a column east of it. Rows are 60 to 67 um apart, as
# both rows' 32-bit port 1 buses leave through that channel. The upper row is
# flipped, so its port 0 (68 pins) faces north and gets a channel of the same
# width under the core edge. Every top edge lies 0.8 um above a multiple of
# 6.9 um. The west column's addr0 pins face the core edge, so a channel of
# rows wide enough for taps (14 um inside the halo) is left there for their
# drivers.
set floorplan(sram_row_channel)     60.0
set floorplan(sram_north_channel)   60.0
set floorplan(sram_column_channel)  64.0
set floorplan(sram_west_channel)    24.0
set floorplan(instruction_channel)  64.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The spine lies between the lanes (about 190 um) and the lower register row
# (about 830 um), so the west and east ports keep to that height. The AHB pins
# stay under the southwest column, the clock, reset and scan pins at the foot
# of the west edge.
set floorplan(pin_regions) {
    left    200-820   {in_*}
    right   200-820   {out_*}
    bottom  15-185    {ahb_*}
    left    15-150    {clk hclk rst_n hresetn scan_en test_mode scan_in* scan_out*}
}
