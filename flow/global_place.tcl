# Global placement with the scan chains in, timing-driven against ideal clocks

source $::env(FLOW_DIR)/load.tcl

global_placement -timing_driven -density 0.6

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_def $results/3_2_global_place.def
