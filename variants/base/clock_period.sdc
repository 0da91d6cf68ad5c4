# ==============================================================================
# clock_period.sdc: the core clock's period in the base variant
# ==============================================================================

# The period of release 1.0, in ns. The shared constraints read it.
set core_period 12.0
