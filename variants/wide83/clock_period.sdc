# ==============================================================================
# clock_period.sdc: the core clock's period in the wide83 variant
# ==============================================================================

# 83.3 MHz, in ns. The shared constraints read it.
set core_period 12.0
