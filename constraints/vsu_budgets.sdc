# ==============================================================================
# vsu_budgets.sdc: top clocks and port budgets at speed
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core period is the variant's (vsu_period.sdc).
source constraints/vsu_period.sdc
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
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

# West edge, vertex input from the fetch unit
set west_inputs [get_ports {in_attr in_index in_thread in_last in_valid}]
set_input_delay  {*}$core   -max  4.8 $west_inputs
set_input_delay  {*}$core   -min  0.0 $west_inputs
set_output_delay {*}$core   -max  6.0 [get_ports in_ready]
set_output_delay {*}$core   -min  0.0 [get_ports in_ready]

# East edge, results to the clipper
set east_outputs [get_ports {out_vec out_mask out_slot out_thread out_valid}]
set_output_delay {*}$core   -max  6.0 $east_outputs
set_output_delay {*}$core   -min  0.0 $east_outputs
set_input_delay  {*}$core   -max  4.8 [get_ports out_ready]
set_input_delay  {*}$core   -min  0.0 [get_ports out_ready]

# South edge, AHB-Lite and the fabric reset
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay  {*}$fabric -max 11.0 $ahb_inputs
set_input_delay  {*}$fabric -min  0.0 $ahb_inputs
set_output_delay {*}$fabric -max 11.0 $ahb_outputs
set_output_delay {*}$fabric -min  0.0 $ahb_outputs

# hresetn leaves the fabric's flop 11 ns into the hclk cycle, so its path into
# the core's synchronizer is bounded at one core period after that.
set_max_delay [expr {11.0 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# Scan chains, 0 to 6 on clk and 7 on hclk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core   -max  2.4 $core_scan_in
set_input_delay  {*}$core   -min  0.0 $core_scan_in
set_output_delay {*}$core   -max  2.4 $core_scan_out
set_output_delay {*}$core   -min  0.0 $core_scan_out
set_input_delay  {*}$fabric -max  4.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min  0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max  4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min  0.0 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Core reset pin
# ------------------------------------------------------------------------------

# rst_n is asynchronous to both clocks and enters a two-stage synchronizer
# beside its pin. A zero input delay starts its paths, one core period bounds
# them, and hold does not apply.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
