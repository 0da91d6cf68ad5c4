# ==============================================================================
# vsu_lane_budgets.sdc: lane clock and port budgets at speed
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

source constraints/vsu_lane_common.sdc

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Broadcast operands, from the top's operand registers along the spine
set operands [get_ports op_*]
set_input_delay  {*}$core -max 5.5 $operands
set_input_delay  {*}$core -min 0.0 $operands

# Products to the DP tree at the centre of the spine
set_output_delay {*}$core -max 9.5 [get_ports prod]
set_output_delay {*}$core -min 0.0 [get_ports prod]

# Results to the write-back and the register macros
set results [get_ports {res res_wmask}]
set_output_delay {*}$core -max 9.0 $results
set_output_delay {*}$core -min 0.0 $results

# Synchronized core reset from the top
set_input_delay  {*}$core -max 6.0 [get_ports rst_n]
set_input_delay  {*}$core -min 0.0 [get_ports rst_n]

# Scan chain, which reaches the lane over the same spine
set_input_delay  {*}$core -max 5.5 [get_ports scan_in]
set_input_delay  {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max 9.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]
