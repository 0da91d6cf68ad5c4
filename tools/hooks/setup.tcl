# ==============================================================================
# setup.tcl: layout tool hook after each stage's views and SDC
# ==============================================================================

# ------------------------------------------------------------------------------
# Estimates from the extraction rules
# ------------------------------------------------------------------------------

# With the per-layer values alone, the tree was built on clock nets that came
# out 30 to 70% heavier once extracted, and routing tripled its skew. laypnr
# then estimates wires from the slow corner's rules instead.
set_extraction_rules_file $::env(RC_RULES).max.calibre

# ------------------------------------------------------------------------------
# Hold checks of scan shift
# ------------------------------------------------------------------------------

# The flow SDC cuts hold from inputs that are asynchronous in function, while
# scan shift times them as tester inputs with a hold check. The check is put
# back for the later stages, so that repair pads those paths too.
if {[info exists timing(shift_hold_inputs)]} {
    foreach port $timing(shift_hold_inputs) {
        unset_path_exceptions -hold -from [get_ports $port]
    }
}
