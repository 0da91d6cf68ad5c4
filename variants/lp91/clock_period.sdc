# ==============================================================================
# clock_period.sdc: the core clock's period in the lp91 variant
# ==============================================================================

# 90.9 MHz, in ns. The shared constraints read it.
set core_period 11.0
