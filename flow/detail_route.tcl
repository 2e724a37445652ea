# Detailed routing on M2 to M7; repairs on the extracted wires follow in the ECO stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

keep_trunk_layers

# A tenth of each layer is kept back for the detailed router; the M9 straps' via stacks already
# take a share of the horizontal tracks under them.
set_global_routing_layer_adjustment M2-M7 0.1
global_route -congestion_report_file $results/5_2_congestion.rpt

detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so this is a check that must find nothing.
check_antennas

read_routed_parasitics 5_2_route
report_clock_trees
source $::env(FLOW_DIR)/report_timing.tcl
report_worst_slack -max
report_worst_slack -min
report_tns -min
detailed_route -check_only -output_drc $results/5_2_route_check.rpt

global_connect
write_def $results/5_2_route.def
