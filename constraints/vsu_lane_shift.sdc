# ==============================================================================
# vsu_lane_shift.sdc: lane constraints in scan shift
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift holds the scan enable and the test mode on, so every flop takes
# its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

source constraints/vsu_lane_common.sdc

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The tester takes a fifth of the period at the top's pins, and the route
# across the top as much again, so two fifths lie outside every lane port.
set inputs  [get_ports {op_* rst_n scan_in}]
set outputs [get_ports {prod res res_wmask scan_out}]
set_input_delay  {*}$core -max 20.0 $inputs
set_input_delay  {*}$core -min  0.0 $inputs
set_output_delay {*}$core -max 20.0 $outputs
set_output_delay {*}$core -min  0.0 $outputs
