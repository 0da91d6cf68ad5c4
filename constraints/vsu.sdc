# ==============================================================================
# vsu.sdc: top constraints for placement and routing
# ==============================================================================

source constraints/vsu_budgets.sdc

# ------------------------------------------------------------------------------
# Scan controls
# ------------------------------------------------------------------------------

# Left free here, unlike in either mode, so that repair also sees the shift
# paths and fixes their hold. Both fan out into the two clock domains.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core   -max 2.4 $scan_controls
set_input_delay {*}$core   -min 0.0 $scan_controls
set_input_delay {*}$fabric -max 4.0 $scan_controls -add_delay
set_input_delay {*}$fabric -min 0.0 $scan_controls -add_delay
