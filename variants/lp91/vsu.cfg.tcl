# ==============================================================================
# vsu.cfg.tcl: the top's floorplan in the lp91 variant
# ==============================================================================

# The speed bin's floorplan and stage settings, then what the memory port
# clock gates change
source [file join [file dirname [info script]] .. bin91 vsu.cfg.tcl]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each memory port's clock gate stands beside the port's clock pin at its
# drive strength from the RTL. Placed freely and resized, the gate of
# u_rf0's port 0 drove 0.42 ns of wire (trial P2).
set place(pin_clock_gates)          1
set place(clock_pins)               {^clk[01]$}
set place(clock_gate_cells)         sky130_fd_sc_hd__sdlclkp_*

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder kept back 350 to 430 ps of the 0.25 ns skew limit for what
# routing may add, in every trial, so the limit left it no room. On trial
# P3's placement it then built a tree of 16 levels, 5.05 to 5.25 ns at the
# registers before routing; with no skew on purpose (trial P5) it built 13
# levels at 3.83 to 4.17 ns.
set cts(max_skew)                   0

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# In trial P6, 137 register clock pins saw up to 168 ps at tt, on a gated
# subtree's one net of 55 pins and on two skew buffers of 40 and 42 pins, all
# driven by clkbuf_16. A clock net over 0.22 ns at ss, about 143 ps at tt,
# takes a copy of its driver for half its pins, and a skew buffer takes at
# most 24 pins, as nets of 15 to 19 pins read 0.20 to 0.21 ns.
set eco(split_slew)                 0.22
set eco(skew_buffer_pins)           24
