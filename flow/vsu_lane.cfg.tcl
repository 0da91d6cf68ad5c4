# ==============================================================================
# vsu_lane.cfg.tcl: layout settings of the lane partition
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The width, the routed cell area that sets the height and the pin order are
# the variant's (variants/NAME/vsu_lane.cfg.tcl), which sources this file
# first. The height follows from the routed cell area at 48%, to the nearest
# row.
set floorplan(utilization)      0.48
set floorplan(core_margin)      {2.76 2.72}
set floorplan(macro_halo)       0
set floorplan(row_min_width)    14

# Ports on met2 along the north edge. Each operand is ordered by bit and then
# component, as the lane's select multiplexer takes one bit from each
# component.
set floorplan(pin_layer)        met2
set floorplan(pin_size)         {0.28 1.0}
set floorplan(pin_end_space)    4.0

proc operand_pins {name} {
    set pins {}
    for {set bit 0} {$bit < 32} {incr bit} {
        for {set component 0} {$component < 4} {incr component} {
            lappend pins "$name\[[expr {32 * $component + $bit}]\]"
        }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The met4 straps are the lane's own supply pins, which the top's met5 straps
# cross and join.
set pdn(power_net)              VDD
set pdn(ground_net)             VSS
set pdn(rail_layer)             met1
set pdn(rail_width)             0.48
set pdn(strap_layer)            met4
set pdn(strap_width)            1.6
set pdn(strap_pitch)            50.0
set pdn(strap_offset)           10.0
set pdn(pin_layers)             {met4}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# One chain from scan_in to scan_out on clk, ordered by rows of this height
set scan(chains)                {0 clk}
set scan(band)                  20.0
set scan(enable)                scan_en
set scan(inputs)                {scan_in}
set scan(outputs)               {scan_out}
set scan(partitions)            {}
set scan(no_last)               {*stage1*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place(layers)               met1-met4
set place(clock_layers)         met3-met4
set place(density)              0.56

# Outputs drive the top's spine wires (about 50 fF), not the SDC's 10 fF, so
# their port buffers are strong ones, which repair must not shrink.
set place(output_buffer)        sky130_fd_sc_hd__buf_4
set place(keep_output_buffers)  1

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Eight groups of eight cells and a tie cell on a 4 x 2 grid over the core,
# about 1.5% of the lane's cells. The flip-flops are the design's own scan
# types, left out of the chain with every input tied low.
set spares(group)               {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2
                                 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__buf_4
                                 sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfrtp_1}
set spares(areas)               {core 4 2}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The clock pin sits at the west end of the port edge, so the tree spans the
# whole 601 um. Its skew stays well inside the 0.7 ns that top and lanes share.
# Leaf clusters of 32 take 62 buffers where 24 took 90, which keeps the lane
# within two points of its 48% utilization.
set cts(buffers)                {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(root_buffer)            sky130_fd_sc_hd__clkbuf_16
set cts(cluster_size)           32
set cts(cluster_diameter)       80
set cts(max_skew)               0.15
set cts(ndr)                    none
set cts(setup_margin)           0.1
set cts(hold_margin)            0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route(layers)               met1-met4
set route(clock_layers)         met3-met4
# With the spare groups in, two met3 edges under the operand pins were one
# track over after repair at a reserve of 0.15, so met3 keeps 0.1.
set route(adjustments)          {met1 0.3 met2 0.3 met3 0.1 met4 0.15}
set route(congestion_rounds)    100
set route(slew_margin)          20
set route(cap_margin)           20
set route(routed_slew_margin)   10
set route(setup_margin)         0.05
set route(hold_margin)          0.05
set route(diode)                sky130_fd_sc_hd__diode_2
set route(antenna_margin)       30
set route(antenna_rounds)       3
set route(iterations)           64
set route(fillers)              {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
