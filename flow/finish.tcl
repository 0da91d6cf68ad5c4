# ==============================================================================
# finish.tcl: final database, netlist, parasitics and timing
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]

set level $::env(FLOW_LEVEL)
set final [file rootname $::env(FLOW_OUT)]

# ------------------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so both are
# written first.
check_placement
write_db  $::env(FLOW_OUT)
write_def $final.def

write_verilog -remove_cells [concat $kit(tap_master) $route(fillers)] $final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# One file per corner, each from the kit's rules for its RC corner
set spef_dir $::env(FLOW_SPEF)
file mkdir $spef_dir
set rc_corners [list $::env(SLOW_CORNER) max $::env(TYPICAL_CORNER) nom $::env(FAST_CORNER) min \
                    {*}[expr {[info exists ::env(FLOW_EXTRA_RC_CORNERS)] ? $::env(FLOW_EXTRA_RC_CORNERS) : ""}]]
foreach {corner rc} $rc_corners {
    extract_parasitics -ext_model_file $::env(RC_RULES).$rc.calibre
    write_spef $spef_dir/${level}_$corner.spef
}

read_spef -corner slow $spef_dir/${level}_$::env(SLOW_CORNER).spef
read_spef -corner fast $spef_dir/${level}_$::env(FAST_CORNER).spef
foreach {scene corner} [list cold [lindex $rc_corners 6] hot [lindex $rc_corners 8]] {
    if {$scene in $::flow_scenes} {
        read_spef -corner $scene $spef_dir/${level}_$corner.spef
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area                                               > $reports/final_area.rpt
report_cell_usage                                               >> $reports/final_area.rpt
report_corners                                                     $reports/final_timing.rpt
report_clock_tree                                                  $reports/final_clock.rpt
report_insertion $reports/final_insertion.rpt $::env(FLOW_PARTITION_INSERTION)
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                                 > $reports/final_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
                                                                 > $reports/final_setup_ss.rpt
report_checks -path_delay max -scenes fast -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
                                                                 > $reports/final_setup_ff.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
                                                                 > $reports/final_hold_ss.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
                                                                 > $reports/final_hold_ff.rpt
if {"cold" in $::flow_scenes} {
    report_checks -path_delay max -scenes cold -group_path_count 20 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
                                                                 > $reports/final_setup_cold.rpt
    report_checks -path_delay min -scenes hot -group_path_count 20 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
                                                                 > $reports/final_hold_hot.rpt
}
