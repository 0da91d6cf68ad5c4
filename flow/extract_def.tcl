# ==============================================================================
# extract_def.tcl: parasitics of a routed DEF at each corner
# ==============================================================================

set_thread_count $::env(FLOW_THREADS)

foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $::env(FLOW_MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set spef_dir $::env(FLOW_SPEF)
set level    $::env(FLOW_LEVEL)
file mkdir $spef_dir

# One extraction per corner, each with its own rule set
define_process_corner -ext_model_index 0 X
foreach {corner rc} $::env(FLOW_RC_CORNERS) {
    extract_parasitics -ext_model_file $::env(RC_RULES).$rc.calibre
    write_spef $spef_dir/${level}_$corner.spef
}
