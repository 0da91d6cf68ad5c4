# ==============================================================================
# read_back.tcl: spliced DEF saved as the changed database
# ==============================================================================

set_thread_count $::env(FLOW_THREADS)

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEF) {
    read_lef $lef
}
read_def $::env(FLOW_IN)

# Spare cells and their tie nets keep their mark against later repairs,
# which the DEF does not carry.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

check_placement
write_db $::env(FLOW_OUT)
