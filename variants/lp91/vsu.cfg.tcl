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
