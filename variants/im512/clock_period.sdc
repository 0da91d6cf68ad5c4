# ==============================================================================
# clock_period.sdc: the core clock's period in the im512 variant
# ==============================================================================

# 90.9 MHz, in ns, as in release 3.1. The shared constraints read it.
set core_period 11.0
