# ==============================================================================
# abstract.tcl: one corner's timing view and the LEF abstract
# ==============================================================================

# The SDC leaves out its driving cells for the views, as the top times its own
# driver at each lane pin.
set ::writing_views 1

source [file join [file dirname [info script]] setup.tcl]

set abstract $::env(FLOW_ABSTRACT)
set corner   $::env(FLOW_CORNER)
set level    $::env(FLOW_LEVEL)

# Only this corner's cells are loaded, so the view takes its delays alone and
# no other corner's clock-to-output.
estimate_parasitics -placement
write_timing_model -library_name ${level}_${corner} $abstract/${level}_${corner}.lib

if {$::env(FLOW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
