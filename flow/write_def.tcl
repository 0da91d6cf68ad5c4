# ==============================================================================
# write_def.tcl: a saved stage written as DEF
# ==============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
write_def $::env(FLOW_DEF)
