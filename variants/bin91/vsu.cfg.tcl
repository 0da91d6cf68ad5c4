# ==============================================================================
# vsu.cfg.tcl: the top's floorplan in the bin91 speed bin
# ==============================================================================

# The shared settings of every stage first, then what this floorplan decides
source [file join [file dirname [info script]] .. .. flow vsu.cfg.tcl]

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

# 3:2 with the long side east-west. The north band keeps release 1.0's
# register block and channels, 963.74 um from the lower register row to the
# upper row's north channel. The core's top edge (1,555.84 um, on the row
# grid) lies 64.64 um above the upper row, whose top edge must lie 0.8 um
# above a multiple of 6.9 um. Over the lanes (220.32 um) that leaves a spine
# of 360.46 um.
set floorplan(die)                  {2348.76 1565.84}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Lanes 0 and 2 are mirrored, so that each pair's clock pins face each other
# across the channels between lanes 0 and 1 and between lanes 2 and 3.
set floorplan(lane_west_column)     180.0
set floorplan(lane_orientations)    {MY R0 MY R0}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The register block as in release 1.0, with the instruction macros east of
# it. The strip east of the instruction macros, about 320 um wide, holds the
# output buffer beside the east pins.
set floorplan(sram_row_channel)     60.0
set floorplan(sram_north_channel)   60.0
set floorplan(sram_column_channel)  64.0
set floorplan(sram_west_channel)    24.0
set floorplan(instruction_channel)  64.0

# The placer filled the column channels, whose mouths onto the 360 um spine
# then overflowed after repair (trial C1), so they carry soft blockages.
set floorplan(channel_blockages)    1

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin stands at its place, layer and size in release 2.0's
# routed DEF, so the SoC's floorplan and routing stay. The regions remain the
# floorplan check's groups.
set floorplan(pin_file) variants/bin91/top_pins.txt
set floorplan(pin_regions) {
    left    240-580   {in_*}
    right   600-1100  {out_*}
    bottom  15-185    {ahb_*}
    left    15-150    {clk hclk rst_n hresetn scan_en test_mode scan_in* scan_out*}
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Two horizontal edges stayed one track over, at the mouth of the channel
# between lanes 0 and 1, where both lanes' control pins meet, and under the
# south-east corner of u_rf0 (trial C2), so global routing takes met1 whole.
# Hold is repaired to 0.08 ns on sign-off's extraction, which leaves the flat
# and sign-off hold at ff above release 1.0's.
set route(adjustments)              {met1 0.0 met2 0.0 met3 0.0 met4 0.0 met5 0.0}
set route(hold_margin)              0.08

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The shared leaf clusters (40 sinks over 120 um) built a tree of 14 levels
# here, and 5.389 ns of insertion once routed (trial C3). Clusters of 64 over
# 160 um take 11 levels and about 4.9 ns.
set cts(cluster_size)               64
set cts(cluster_diameter)           160

# The channels of the short spine are crowded, and on layout C12 the clock
# tree stage's legalization carried the buffer of u_imem_lo's dout1[0] 110 um
# from its pin (28.7 fF on a 27.6 fF pin). The buffers and drivers beside the
# memory pins are locked where placement left them before the tree is built.
# Given their own drivers at placement instead (C13), the chip selects and
# write enables moved the tree to 13 levels and 5.35 ns.
set cts(lock_pin_buffers)           1

# Every leaf driver a clkbuf_16 spent 4.5 of the top's 5.2 mW of clock power
# (C4), and the ECO stage's delays then took the clock power over release
# 1.0's (C7: 5.98 mW). Each leaf takes the weakest size that keeps its sinks
# at 0.18 ns at ss by the placement estimate, which is about 0.12 ns at tt.
unset -nocomplain cts(leaf_buffer)
set cts(leaf_sizes)                 {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(leaf_max_slew)              0.18

# On sign-off's extraction the routed tree parted by 0.78 ns at ss, and the
# skew at ff, not at ss, bounds the release (C5). The ECO stage delays each
# leaf net whose pins come more than 0.60 ns before the latest pin at ss or
# 0.17 ns before the latest early arrival at ff. A leaf net first takes a
# weaker driver, as long as its pins see at most 0.20 ns at ss, which saves
# clock power where a buffer would add it. Other nets get a buffer in front of
# their early pins, the weakest that keeps them within that slew, over up to
# six rounds. A clkbuf_8 for every net left up to 498 register clock pins over
# 150 ps at tt (C9), and a clkbuf_16 for every net cost 0.4 mW (C10).
set eco(skew_target)                0.60
set eco(skew_target_fast)           0.17
set eco(skew_resize_pins)           64
set eco(skew_buffers)               {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set eco(skew_rounds)                6

# On layout C12 a repair buffer drove the write enables of u_rf1 and u_rf3 over
# a met3 route whose side area broke the antenna rule at the pin (ratio 2,195
# of 400), which the layout session's own antenna check did not report. A
# memory input pin whose net also reaches another memory pin gets a driver of
# its own beside the pin.
set eco(memory_feed_pins)           {^(csb0|csb1|web0)$}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Sign-off found three top nets into lane input pins over the met2 side-area
# ratio (trial B4, up to 624 of 400), which the layout session's own check
# passed, as the lane abstract gives those pins' gate area on met3 only. The
# pins take it on their own layer too.
set cts(block_gate_on_pin_layer)    1
