# ==============================================================================
# clock_period.sdc: the core clock's period in the bin91 speed bin
# ==============================================================================

# 90.9 MHz, in ns. The shared constraints read it.
set core_period 11.0
