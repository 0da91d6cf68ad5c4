# ==============================================================================
# abstract.tcl: LEF abstract and one corner's timing view
# ==============================================================================

# The SDC leaves out its driving cells for the views, as the top times its own
# driver at each lane pin.
set ::writing_views 1

source [file join [file dirname [info script]] setup.tcl]

set abstract $::env(FLOW_ABSTRACT)
set corner   $::env(FLOW_CORNER)
set level    $::env(FLOW_LEVEL)

# One corner is loaded in this session, so the view takes only its delays.
estimate_parasitics -placement
write_timing_model -library_name ${level}_${corner} $abstract/${level}_${corner}.lib

write_abstract_lef -bloat_occupied_layers $abstract/$level.lef
