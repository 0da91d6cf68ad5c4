# ==============================================================================
# extract.tcl: parasitics of a routed database at each corner
# ==============================================================================

# A session of its own, because extraction drops the router's patches from
# the database that it reads, and nothing is written back.
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_IN)

set spef_dir $::env(FLOW_SPEF)
set level    $::env(FLOW_LEVEL)
file mkdir $spef_dir

foreach {corner rc} $::env(FLOW_RC_CORNERS) {
    extract_parasitics -ext_model_file $::env(RC_RULES).$rc.calibre
    write_spef $spef_dir/${level}_$corner.spef
}
