# Detailed routing on M2 to M7, with the repairs that the extracted wires call for

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

# RVT delay cells repair hold, as after the trees.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_extraction_rules_file $platform/rcx_patterns.rules

foreach net [trunk_nets [clock_root_net clk_pkt]] {
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
# A tenth of each layer is kept back for the detailed router; the M9 straps' via stacks already
# take a share of the horizontal tracks under them.
set_global_routing_layer_adjustment M2-M7 0.1
global_route -congestion_report_file $results/5_2_congestion.rpt

detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# Extracted timing, and a few rounds of repair where it asks for them
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source $::env(FLOW_DIR)/report_timing.tcl
report_worst_slack -min
repair_routed_timing -rounds 3 -hold_margin 5 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# ASAP7's technology LEF has no antenna rules, so this is a check that must find nothing.
check_antennas

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_trees
source $::env(FLOW_DIR)/report_timing.tcl
report_worst_slack -min
report_tns -min
detailed_route -check_only -output_drc $results/5_2_route_check.rpt

global_connect
write_def $results/5_2_route.def
