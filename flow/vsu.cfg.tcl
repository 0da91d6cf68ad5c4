# ==============================================================================
# vsu.cfg.tcl: layout settings of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The die, the lanes' places and orientations, the memories' channels and the
# pin regions are the variant's (variants/NAME/vsu.cfg.tcl), which sources
# this file first.
set floorplan(core_margin)          {10.0 10.0}
set floorplan(macro_halo)           5.0
set floorplan(row_min_width)        14.0

# South band: the lanes in a row, lane 0 in the west, with the southwest
# column for the AHB slave, the reset synchronizers and the corner pins.
set floorplan(lane_master)          vsu_lane

# North band: the register macros as a 2 x 2 block, the lower row N and the
# upper row FS, with the instruction macros in a column east of it. A
# memory's top edge lies 0.8 um above a multiple of 6.9 um.
set floorplan(register_macro)       sky130_sram_2kbyte_1rw1r_32x512_8
set floorplan(instruction_macro)    sky130_sram_1kbyte_1rw1r_32x256_8
set floorplan(sram_grid)            6.9
set floorplan(sram_grid_offset)     0.8

# Pins by edge: vertex inputs west, results east, AHB south, the clock,
# reset and scan pins at the foot of the west edge.
set floorplan(pin_layers_horizontal) met3
set floorplan(pin_layers_vertical)   met2
set floorplan(pin_corner_space)      12.0
set floorplan(pin_min_distance)      0.92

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
set place(keep_output_buffers)      0
set place(pin_buffer_masters)       {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set place(pin_buffer)               sky130_fd_sc_hd__buf_4
set place(driven_pins)              {^(addr0|addr1|wmask0)\[}
set place(pin_driver)               sky130_fd_sc_hd__buf_8

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Twenty-six groups of the lane's mix, 24 on an 8 x 3 grid over the spine and
# two in the southwest column, about 1.5% of the top's own cells.
set spares(group)               {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2
                                 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__buf_4
                                 sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfrtp_1}
set spares(areas)               {spine 8 3 west_column 1 2}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The lanes' clock pins are reached earlier by the lane's own insertion, which
# the tree builder reads from the routed lane's view. The memories' clock pins
# stay on the register tree, each on a leaf of its own, which the builder
# balances with the flip-flops. Routing adds about 0.15 ns of skew to the
# tree's own. Leaf clusters of 24 sinks over 80 um gave a tree of 16 levels
# and 5.8 ns once routed, near the 6.0 ns cap with derates. Clusters of 40 over
# 120 um take 13 levels and about 0.5 ns less, at 200 ps of slew at the
# registers at the slow corner.
set cts(buffers)                {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(root_buffer)            sky130_fd_sc_hd__clkbuf_16
set cts(cluster_size)           40
set cts(cluster_diameter)       120

# At that diameter one clkbuf_8 leaf of 18 sequencer flops read 151 ps at the
# typical corner once routed, over the 150 ps limit at the clock pins, while a
# smaller diameter raised the skew over its limit. Every leaf therefore takes
# the strongest clock buffer.
set cts(leaf_buffer)            sky130_fd_sc_hd__clkbuf_16
set cts(max_skew)               0.25
# The upper half of the tree's levels take the wider rule. Without it the
# routed trunk added about 0.8 ns to the insertion of layout R2.
set cts(ndr)                    half
set cts(setup_margin)           0.1
set cts(hold_margin)            0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# About 205 nets cross each 64 um column channel, against about 200 met2 and
# met4 tracks. A reserve on any layer left one to ten gcell edges over, which
# detailed routing closed anyway, so global routing takes the whole capacity
# but a little on met1, where the cell pins are (0.1 there left one edge over
# after the repair above the lanes). Memory inputs stay under met5, where a
# via4 breaks their small gate area's ratio.
set route(layers)               met1-met5
set route(clock_layers)         met4-met5
set route(adjustments)          {met1 0.05 met2 0.0 met3 0.0 met4 0.0 met5 0.0}
set route(congestion_rounds)    100
set route(memory_masters)       {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set route(memory_input_layers)  met1-met4
set route(slew_margin)          20
set route(cap_margin)           20
set route(routed_slew_margin)   10
# The sign-off extraction read the 2.4 mm broadcast to lane 3 about 0.2 ns
# slower than the flow's own, so repair after the tree keeps that much in hand.
set route(setup_margin)         0.25
set route(hold_margin)          0.05
set route(diode)                sky130_fd_sc_hd__diode_2
set route(antenna_margin)       30
set route(antenna_rounds)       3
set route(iterations)           64
set route(fillers)              {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Scan shift checks hold from rst_n at its synchronizer, which the flow SDC
# cuts as in function.
set timing(shift_hold_inputs)   {rst_n}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Leaf nets of clk whose pins come more than 0.62 ns before the latest pin at
# ss are delayed, in up to four rounds, which keeps the skew of top and lanes
# under its 0.7 ns limit with a little to spare. A net of up to four pins
# first takes a weaker leaf driver, as long as its pins see at most 0.20 ns
# at ss. A clkbuf_4 in front of a lane's clock pin added 0.5 ns, which the
# lanes' products into the DP tree could not spare. Other nets get a
# clkbuf_16, as clkbuf_4 buffers in front of 10 to 18 registers left 55 clock
# pins at up to 260 ps at the typical corner, over its 150 ps limit.
set eco(skew_target)            0.62
set eco(skew_sizes)             {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
                                 sky130_fd_sc_hd__clkbuf_2}
set eco(skew_resize_pins)       4
set eco(skew_max_slew)          0.20
set eco(skew_buffer)            sky130_fd_sc_hd__clkbuf_16
set eco(skew_rounds)            4
