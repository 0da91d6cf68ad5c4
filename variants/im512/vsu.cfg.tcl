# ==============================================================================
# vsu.cfg.tcl: the top's floorplan in the im512 variant
# ==============================================================================

# Release 3.1's floorplan and stage settings, then what the 2 kbyte
# instruction macros change
source [file join [file dirname [info script]] .. lp91 vsu.cfg.tcl]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The instruction macros are the register macros' part, so each role names
# its instances, in the order that release 3.1's query by master gave: the
# lower row first. The instruction column keeps its west edge and takes the
# register rows, which leaves a strip of about 127 um east of it.
set floorplan(instruction_macro)     sky130_sram_2kbyte_1rw1r_32x512_8
set floorplan(register_instances)    {u_rf0.u_macro u_rf1.u_macro u_rf2.u_macro u_rf3.u_macro}
set floorplan(instruction_instances) {u_imem_hi.u_macro u_imem_lo.u_macro}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The grid no longer draws the VDD piece on met5 at 1,514.7 um from 1,479.32 to
# 1,880.92 um over the wider instruction column (trial M5's pin check), one of
# release 2.0's 571 pin shapes, so the pieces of that record are drawn.
set pdn(pin_record)                 variants/bin91/top_pins.txt

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# In trial M2 the instruction register's clock gate stood in the row channel
# of the register block, 450 um north of 58 of its 64 registers in the spine,
# and its subtree ran down and back (0.80 ns into a leaf at ss, the latest
# register at 5.486 ns).
set place(gates_at_registers)       {u_sequencer.u_instruction_gate.u_cell}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Release 3.1's targets bound the skew at ff by 0.7 ns, not by release 2.0's
# 0.214 ns. Trial M2's tree parted by 0.32 ns at ff before the skew step, which
# still delayed 278 leaf nets for the old bound (clock network 6.02 mW).
set eco(skew_target_fast)           0.40

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Trial M3's leaves held their sinks to 0.18 ns at ss by the placement
# estimate and routed to 0.128 ns at tt at worst, 22 ps under the limit, while
# its 399 leaf drivers took 2.31 of the clock network's 4.95 mW.
set cts(leaf_max_slew)              0.20
