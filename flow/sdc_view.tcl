# ==============================================================================
# sdc_view.tcl: one mode's constraints written flat for hand-off
# ==============================================================================

# The mode's SDC sources its budgets and the arrival procedures. Written from the
# routed level with its tree, the port budgets keep their reference pins and
# the file stands alone.
set ::clock_tree_built 1

set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_IN)
read_liberty $::env(KIT_LIBERTY)
foreach liberty $::env(FLOW_MACRO_LIBERTY) {
    read_liberty $liberty
}
read_sdc $::env(FLOW_MODE_SDC)
read_spef $::env(FLOW_SPEF)/$::env(FLOW_LEVEL)_$::env(SLOW_CORNER).spef

write_sdc $::env(FLOW_MODE_OUT)
