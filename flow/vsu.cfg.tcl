# ==============================================================================
# vsu.cfg.tcl: layout settings of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The first outline, 3:2 with the long side east-west. The north band takes
# two register macros and two channels (about 960 um) and the south band a
# lane (about 180 um), which leaves a spine of about 640 um.
set floorplan(die)                  {2700.0 1800.0}
set floorplan(core_margin)          {10.0 10.0}
set floorplan(macro_halo)           5.0
set floorplan(row_min_width)        14.0

# South band: four lanes in a row, lane 0 in the west, flush with the south
# and east core edges. The southwest column holds the AHB slave, the reset
# synchronizers and the corner pins, and the channels take the rest.
set floorplan(lane_master)          vsu_lane
set floorplan(lane_west_column)     180.0

# North band: the register macros as a 2 x 2 block against the west core
# edge, the instruction macros in a column east of it. Rows are 60 to 67 um
# apart, as both rows' 32-bit port 1 buses leave through that channel. The
# upper row is flipped, so its port 0 (68 pins) faces north and gets a channel
# of the same width under the core edge. Every top edge lies 0.8 um above a
# multiple of 6.9 um.
set floorplan(register_macro)       sky130_sram_2kbyte_1rw1r_32x512_8
set floorplan(instruction_macro)    sky130_sram_1kbyte_1rw1r_32x256_8
set floorplan(sram_grid)            6.9
set floorplan(sram_grid_offset)     0.8
set floorplan(sram_row_channel)     60.0
set floorplan(sram_north_channel)   60.0
set floorplan(sram_column_channel)  64.0
set floorplan(instruction_channel)  64.0

# Pins by edge. The spine lies between the lanes (about 190 um) and the lower
# register row (about 830 um), so the west and east ports keep to that height. The
# AHB pins stay under the southwest column, the clock, reset and scan pins at
# the foot of the west edge.
set floorplan(pin_layers_horizontal) met3
set floorplan(pin_layers_vertical)   met2
set floorplan(pin_corner_space)      12.0
set floorplan(pin_min_distance)      0.92
set floorplan(pin_regions) {
    left    200-820   {in_*}
    right   200-820   {out_*}
    bottom  15-185    {ahb_*}
    left    15-150    {clk hclk rst_n hresetn scan_en test_mode scan_in* scan_out*}
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# met4 straps in the standard-cell area, met5 straps across the whole die.
# The met5 straps cross every lane at least twice and join the lanes' and
# memories' met4 supply pins. Their west and east ends are the supply pins.
set pdn(power_net)                  VDD
set pdn(ground_net)                 VSS
set pdn(rail_layer)                 met1
set pdn(rail_width)                 0.48
set pdn(strap_layer)                met4
set pdn(strap_width)                1.6
set pdn(strap_pitch)                100.0
set pdn(strap_offset)               20.0
set pdn(top_layer)                  met5
set pdn(top_width)                  3.2
set pdn(top_pitch)                  60.0
set pdn(top_offset)                 15.0
set pdn(pin_layers)                 {met5}
set pdn(macro_halo)                 {5.0 5.0 5.0 5.0}

set pdn_macro(memories) {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set pdn_macro(lanes)    {vsu_lane}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains 0 to 3 run through top flip-flops and then lane 0 to 3. Chains 4 to 6
# take the rest of clk, and chain 7 is hclk alone.
set scan(chains)                    {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 hclk}
set scan(band)                      40.0
set scan(enable)                    scan_en
set scan(inputs)                    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set scan(outputs)                   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set scan(partition_master)          vsu_lane
set scan(partition_input)           scan_in
set scan(partition_output)          scan_out
set scan(no_last)                   {*stage1*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place(layers)                   met1-met5
set place(clock_layers)             met3-met5
set place(density)                  0.55
set place(output_buffer)            sky130_fd_sc_hd__buf_1
set place(pin_buffer_masters)       {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set place(pin_buffer)               sky130_fd_sc_hd__buf_4
