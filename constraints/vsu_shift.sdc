# ==============================================================================
# vsu_shift.sdc: top constraints in scan shift
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift holds the scan enable and the test mode on, so every flop takes
# its scan input, every clock gate is open and rst_n bypasses its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 50.0 [get_ports clk]
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

source constraints/vsu_common.sdc
source constraints/vsu_crossing.sdc

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# The tester takes a fifth of the shift period at every data port. It drives
# rst_n, which now reaches the clear pins directly, as a clk input.
set core_inputs    [get_ports {in_attr in_index in_thread in_last in_valid out_ready rst_n}]
set core_outputs   [get_ports {in_ready out_vec out_mask out_slot out_thread out_valid}]
set fabric_inputs  [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay  {*}$core   -max 10.0 $core_inputs
set_input_delay  {*}$core   -min  0.0 $core_inputs
set_output_delay {*}$core   -max 10.0 $core_outputs
set_output_delay {*}$core   -min  0.0 $core_outputs
set_input_delay  {*}$fabric -max 10.0 $fabric_inputs
set_input_delay  {*}$fabric -min  0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min  0.0 $fabric_outputs

# hresetn and rst_n each reach the other domain's synchronizer, which takes
# one functional core period after the tester's share.
set_max_delay [expr {10.0 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_max_delay [expr {10.0 + $core_period}] -ignore_clock_latency -from [get_ports rst_n]   -to [get_clocks hclk]

# Scan chains, 0 to 6 on clk and 7 on hclk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core   -max 10.0 $core_scan_in
set_input_delay  {*}$core   -min  0.0 $core_scan_in
set_output_delay {*}$core   -max 10.0 $core_scan_out
set_output_delay {*}$core   -min  0.0 $core_scan_out
set_input_delay  {*}$fabric -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min  0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min  0.0 [get_ports {scan_out[7]}]
