# ==============================================================================
# vsu_lane_budgets.sdc: lane clock and port budgets at speed
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The core period is the variant's (vsu_period.sdc).
source constraints/vsu_period.sdc
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

source constraints/vsu_lane_common.sdc

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The values follow from the floorplan, so each variant of the layout gives
# its own. VSU_VARIANT names it, in the build and in each sign-off mode.
if {![info exists ::env(VSU_VARIANT)]} {
    error "vsu_lane_budgets.sdc: VSU_VARIANT names no layout variant"
}
array unset lane_budget
source variants/$::env(VSU_VARIANT)/vsu_lane_budgets.sdc
foreach name {operands_in products_out results_out reset_in scan_in scan_out test_in} {
    if {![info exists lane_budget($name)]} {
        error "vsu_lane_budgets.sdc: variant $::env(VSU_VARIANT) gives no lane_budget($name)"
    }
}

# Broadcast operands, from the top's operand registers along the spine
set operands [get_ports op_*]
set_input_delay  {*}$core -max $lane_budget(operands_in) $operands
set_input_delay  {*}$core -min 0.0 $operands

# Products to the DP tree at the centre of the spine
set_output_delay {*}$core -max $lane_budget(products_out) [get_ports prod]
set_output_delay {*}$core -min 0.0 [get_ports prod]

# Results to the write-back and the register macros
set results [get_ports {res res_wmask}]
set_output_delay {*}$core -max $lane_budget(results_out) $results
set_output_delay {*}$core -min 0.0 $results

# Synchronized core reset from the top
set_input_delay  {*}$core -max $lane_budget(reset_in) [get_ports rst_n]
set_input_delay  {*}$core -min 0.0 [get_ports rst_n]

# Scan chain, which reaches the lane over the same spine
set_input_delay  {*}$core -max $lane_budget(scan_in) [get_ports scan_in]
set_input_delay  {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max $lane_budget(scan_out) [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]
