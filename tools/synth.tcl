# ==============================================================================
# synth.tcl: gatesyn script for one level of the VSU
# ==============================================================================

set top     $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set reports $env(SYNTH_REPORTS)

set_thread_count $env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The cell library comes first because it sets the time unit. Macro and lane
# views follow.
foreach liberty $env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
set_dont_use -quiet $env(DONT_USE)

# The technology LEF gives real wire values, so no wire-load model is taken.
foreach lef $env(SYNTH_LEF) {
    read_lef $lef
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers stay under their RTL names and polarity, so that sign-off's register
# check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates instantiated in the RTL are kept as placed.
set_design_rules -keep_cells

set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes $env(SYNTH_SOURCES)

# The SDC sources its budget procedures from the sign-off installation and the
# values of the lane's budgets from the layout variant's folder.
set read_dirs {}
foreach dir $env(SYNTH_SDC_DIR) {
    lappend read_dirs -read_dir $dir
}
read_sdc {*}$read_dirs $env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# A variant may ask for more effort on delay (SYNTH_EFFORT, from tools.mk).
set effort {}
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $env(SYNTH_EFFORT)]
}

file mkdir $env(SYNTH_STAGES)
synthesize -stages $env(SYNTH_STAGES) {*}$effort

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results                      > $reports/synth_results.rpt
report_cell_usage -flat             > $reports/synth_cells.rpt
report_design_area                  > $reports/synth_area.rpt
report_checks -path_count 20        > $reports/synth_paths.rpt

write_netlist $netlist
