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
