# Repair at the slow corner with ideal clocks, and legal placement

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# The scan enable and scan mode nets sit under case analysis, so they are buffered on request.
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl

global_connect
write_def $results/3_3_place.def
