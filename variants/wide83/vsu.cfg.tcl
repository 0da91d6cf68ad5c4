# ==============================================================================
# vsu.cfg.tcl: the top's floorplan in the wide83 variant
# ==============================================================================

# Release 3.1's floorplan and stage settings
source [file join [file dirname [info script]] .. lp91 vsu.cfg.tcl]

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Timed at the cold corner, the skew step put 278 cells on early leaf nets,
# 1.184 mW of a 4.638 mW clock group (trial W3). With release 4.1's delay
# cells at the roots of early branches, and a buffer of its own for a clock
# gate's slow net, the group drew 4.195 mW (trial W5).
set eco(subtree_delays)             {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
                                     sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set eco(subtree_room)               {0.25 0.10}
set eco(gated_slew_buffer)          sky130_fd_sc_hd__clkbuf_8
