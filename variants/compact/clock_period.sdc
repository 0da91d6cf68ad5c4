# ==============================================================================
# clock_period.sdc: the core clock's period in the compact variant
# ==============================================================================

# The period of releases 2.0 and 2.1, in ns. The shared constraints read it.
set core_period 12.0
