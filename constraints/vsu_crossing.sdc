# ==============================================================================
# vsu_crossing.sdc: bounds on the clk and hclk crossing
# ==============================================================================

# The bounds are one core period of the functional clock, in every mode.
source constraints/vsu_period.sdc

# ------------------------------------------------------------------------------
# Fabric to core
# ------------------------------------------------------------------------------

# The request level and hresetn enter two-stage synchronizers on clk. The
# address, direction and write data are held from the request until the
# acknowledge falls, and the core copies them no earlier than two clk edges
# after the request arrives. One core period bounds every such path, and hold
# does not apply to an asynchronous capture.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Core to fabric
# ------------------------------------------------------------------------------

# The acknowledge level and the synchronized core reset enter two-stage
# synchronizers on hclk. The read data is held while the acknowledge is high,
# and the fabric copies it no earlier than two hclk edges after the
# acknowledge arrives. One core period bounds every such path, and hold does
# not apply to an asynchronous capture.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
