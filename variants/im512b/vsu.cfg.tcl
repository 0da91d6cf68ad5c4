# ==============================================================================
# vsu.cfg.tcl: the top's floorplan in the im512b variant
# ==============================================================================

# Release 4.0's floorplan and stage settings, then what release 4.1 changes in
# the top's layout. The grid keeps release 4.0's recorded supply piece.
source [file join [file dirname [info script]] .. im512 vsu.cfg.tcl]

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Release 4.0's routed tree parted by 1.09 ns at ss, and the skew step put
# 320 buffers on 225 early leaf nets (1.43 mW of a 5.35 mW clock network).
# Whole branches were early: four delay cells at their roots (trial T1)
# brought 3,421 sinks past the threshold and left 19 leaf nets to the skew
# step. A branch takes one only where its latest sink has 0.25 ns at ss and
# 0.10 ns at ff before the latest of all, the least delay of the list.
set eco(subtree_delays)             {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
                                     sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set eco(subtree_room)               {0.25 0.10}

# The skew step's buffers had also taken the 13 pins of u_between_gate's net
# (0.269 ns at ss), which then read 161 ps at tt. Such a net takes a buffer
# of its own.
set eco(gated_slew_buffer)          sky130_fd_sc_hd__clkbuf_8
