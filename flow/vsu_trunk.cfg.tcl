# ==============================================================================
# vsu_trunk.cfg.tcl: the top's settings with the planned clock trunk
# ==============================================================================

# The release 1.1 attempts (clock tree runs CT1 to CT3) built the top with
# these settings from the clock tree on, in place of the released tree:
#   make TOP_LATE_SETTINGS="flow/vsu_trunk.cfg.tcl variants/base/vsu.cfg.tcl flow/vsu.cfg.tcl"
# They were also built with the core clock's slew limit in the top's common
# constraints, which the released constraints leave out (plan, section 6.2):
#   set_max_transition -clock_path 0.40 [get_clocks clk]
# These settings are the last attempt's, CT3.

source [file join [file dirname [info script]] .. variants base vsu.cfg.tcl]

# Leaf drivers are sized by their load, and the ECO stage's skew step is left
# out, as the plan says why.
unset -nocomplain cts(leaf_buffer)
unset -nocomplain eco(skew_target)

# The fabric clock's tree is built whole by the builder.
set cts(other_clock_nets)       {hclk}

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------

# The plan's clock tree section derives this trunk. Each line is a buffer:
# name, cell, x and y in microns (the clock pin is at the foot of the west
# edge), the buffer that drives it and its role. A tap's net is built below by
# the tree builder; "gates" names the clock gates, by instance prefix, whose
# clock pins the buffer drives; "sink" names a lane whose clock pin it drives.
set clock_trunk(net)        clk
set clock_trunk(gates)      {*__sdlclkp_* *__dlclkp_*}
set clock_trunk(sink_kinds) {macro {sky130_sram_*} spine {*}}
# Clock gates move to their registers' middle, kept within the spine's rows
set clock_trunk(gate_region) {20 200 2680 850}
set clock_trunk(layers)     met4-met5
set clock_trunk(ndr_width)  *1
set clock_trunk(ndr_spacing) *2
set clock_trunk(nodes) {
    root    clkbuf_16   20  160  port    trunk
    lane    clkbuf_16   30  205  root    trunk
    lane_m  clkbuf_16  580  210  lane    trunk
    lane_cw clkbuf_16 1130  212  lane_m  trunk
    lane_ce clkbuf_16 1155  212  lane_m  trunk
    lane_w  clkbuf_16  510  214  lane_cw trunk
    lane_e  clkbuf_16 1775  214  lane_ce trunk
    lane0   clkbuf_16  194  212  lane_w  {sink u_lane0}
    lane1   clkbuf_16  826  212  lane_w  {sink u_lane1}
    lane2   clkbuf_16 1459  212  lane_e  {sink u_lane2}
    lane3   clkbuf_16 2091  212  lane_e  {sink u_lane3}
    top     clkbuf_16   30  250  root    trunk
    core    clkbuf_16   40  240  top     trunk
    east    clkbuf_16   40  225  top     trunk
    north   clkbuf_16   40  270  top     trunk
    n0      clkbuf_16  400  560  north   trunk
    g_opc   clkbuf_16  768  840  n0      {gates u_operand.u_c_gate}
    n1      clkbuf_16  760 1150  g_opc   trunk
    n2      clkbuf_16 1117 1276  n1      trunk
    n3      clkbuf_16 1100 1270  n2      trunk
    m_rf    clkbuf_8   735 1276  n3      {tap macro}
    m_im    clkbuf_8  1500 1276  n3      {tap macro}
    s0      clkbuf_16  560  400  core    trunk
    sw      clkbuf_16  480  300  s0      trunk
    sc0     clkbuf_16  900  440  s0      trunk
    sc      clkbuf_16 1250  470  sc0     trunk
    g_seq   clkbuf_16 1350  500  sc0     {gates u_sequencer.u_choice_gate u_sequencer.u_fields_gate u_sequencer.u_instruction_gate}
    g_ib    clkbuf_16  440  350  sw      {gates u_input_buffer}
    sw2     clkbuf_16  480  290  sw      trunk
    g_op    clkbuf_16  480  280  sw2     {gates u_operand.u_a_gate u_operand.u_b_gate u_operand.u_capture_gate u_operand.u_inject_gate u_operand.u_scalar_gate}
    t_w     clkbuf_8   300  300  sw2     {tap spine}
    g_sc    clkbuf_16 1300  500  sc      {gates u_scalar u_dptree u_sequencer.u_between_gate}
    g_wb    clkbuf_16 1370  460  sc      {gates u_writeback u_operand.u_control_gate}
    t_c     clkbuf_16 1300  520  sc      {tap spine}
    e1      clkbuf_16  700  380  east    trunk
    e2      clkbuf_16 1350  440  e1      trunk
    se      clkbuf_16 1900  520  e2      trunk
    g_o     clkbuf_16 2400  600  se      {gates u_output_buffer}
}
# Behind each gate: one driver beside it (by the number of leaf groups) and a
# leaf driver in the middle of each group of at most 32 registers within
# 200 um (by the group's size).
set clock_trunk(gate_driver) {1 clkbuf_4 2 clkbuf_8 99 clkbuf_16}
set clock_trunk(leaf_sinks)  32
set clock_trunk(leaf_span)   200
set clock_trunk(leaf_wide)   100
set clock_trunk(leaf_cells)  {8 clkbuf_4 20 clkbuf_8 64 clkbuf_16}
