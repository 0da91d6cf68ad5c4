# ==============================================================================
# estimate_spef.tcl: placement parasitics of one level as SPEF
# ==============================================================================

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(ESTIMATE_MACRO_LEF) {
    read_lef $lef
}
read_liberty $::env(KIT_LIBERTY)
foreach liberty $::env(ESTIMATE_MACRO_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(ESTIMATE_DEF)

# Layer values of the flow, so that the figures match its own estimates
source flow/kit.tcl

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimate_spef: [file tail $::env(ESTIMATE_DEF)] to $::env(ESTIMATE_SPEF)"
