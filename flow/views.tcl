# ==============================================================================
# views.tcl: routed level's abstract and one corner's timing view
# ==============================================================================

# The views leave out the SDC's driving cells where the level above times its
# own driver at each pin. The clocks are propagated through the routed tree.
set ::writing_views 1
set ::clock_tree_built 1

set_thread_count $::env(FLOW_THREADS)

set abstract $::env(FLOW_ABSTRACT)
set corner   $::env(FLOW_CORNER)
set level    $::env(FLOW_LEVEL)

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# Only this corner's cells and its own extraction are loaded, so the view takes
# its delays alone and no other corner's clock-to-output.
read_db $::env(FLOW_IN)
read_liberty $::env(KIT_LIBERTY)
foreach liberty $::env(FLOW_MACRO_LIBERTY) {
    read_liberty $liberty
}
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)/${level}_$corner.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner $abstract/${level}_$corner.lib

if {$corner eq $::env(SLOW_CORNER)} {
    write_abstract_lef -bloat_occupied_layers $abstract/$level.lef
}

# ------------------------------------------------------------------------------
# Netlist with supply pins
# ------------------------------------------------------------------------------

# The same cells as the routed netlist, which leaves out the taps and fillers.
# The settings are read only now, so that they cannot touch the views above.
if {$corner eq $::env(SLOW_CORNER)} {
    source [file join [file dirname [info script]] kit.tcl]
    source $::env(FLOW_SETTINGS)
    write_verilog -include_pwr_gnd -remove_cells [concat $kit(tap_master) $route(fillers)] \
        $abstract/${level}_power.v
}
