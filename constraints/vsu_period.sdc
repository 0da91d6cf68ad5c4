# ==============================================================================
# vsu_period.sdc: the core clock's period, a value of the layout variant
# ==============================================================================

# Every constraint that holds the core period reads core_period from here:
# create_clock at both levels, the crossing bounds of one core period and the
# reset bounds. VSU_VARIANT names the variant, in the build and in each
# sign-off mode, and its folder gives the value (12.0 ns for base and
# compact, 11.0 ns for the bin91 speed bin).
if {![info exists ::env(VSU_VARIANT)]} {
    error "vsu_period.sdc: VSU_VARIANT names no layout variant"
}
unset -nocomplain core_period
source variants/$::env(VSU_VARIANT)/clock_period.sdc
if {![info exists core_period]} {
    error "vsu_period.sdc: variant $::env(VSU_VARIANT) gives no core_period"
}
