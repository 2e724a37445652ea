# Global routing, and repair on its wires at the slow and fast corners

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

# RVT delay cells repair hold, as after the trees.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

keep_trunk_layers

# A tenth of each layer is kept back for the detailed router; the M9 straps' via stacks already
# take a share of the horizontal tracks under them.
set_global_routing_layer_adjustment M2-M7 0.1
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair against the routes, then route the changes again
global_route -start_incremental
# The scan mode and scan clock nets run from the north pins to all three muxes. They are constant in the
# flow's SDC, which leaves their slew unrepaired, so they are let go for this repair alone.
unset_case_analysis [get_ports {scan_mode scan_clk}]
repair_design -case_ports -slew_margin 15
set_case_analysis 0 [get_ports {scan_mode scan_clk}]
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_after.rpt

estimate_parasitics -global_routing
report_clock_trees
source $::env(FLOW_DIR)/report_timing.tcl
report_worst_slack -min
report_tns -min

global_connect
write_def $results/5_1_global_route.def
