# Clock trees, the SRAM clock pins on the register trees, repair at the slow and fast corners

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The platform's clock wire estimate is far above M5's, where the trees are routed.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their flops.
# Their clock pins are taken off the trees here and joined to the register trees once these stand.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend sram_clock_pins [list $iterm [root_of_net [$iterm getNet]]]
    $iterm disconnect
  }
}

# Clock gates
# The gates of the RTL are the kit's smallest, and the tree has to wait for their slow edges on every
# other branch. A stronger SLVT gate of the same function cuts that wait.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# Trees
# Each tree starts at its mux, so the short nets from the clock pins through their buffers to the
# muxes get no tree of their own.
# The buffers are SLVT and upright only, so that every leaf not behind a clock gate carries the clock
# as it is. SLVT keeps the packet tree, whose mux stands at the west edge, near 300 ps.
set input_nets {}
foreach port {clk_pkt clk_odu pclk} {
  foreach net [lindex [clock_input_nets $port] 0] { lappend input_nets [$net getName] }
}
set_cts_config -skip_nets $input_nets -sink_clustering_size 32
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers -no_inverters -max_skew 50

# Each SRAM clock pin gets a buffer of its own beside it, fed from the net that feeds the nearest
# ungated leaf, so the SRAM sees the edge when the registers around it do.
set count 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  if {![info exists leaves($root)]} { set leaves($root) [ungated_leaves $root] }
  set parent [hang_on_tree $iterm $leaves($root) BUFx6f_ASAP7_75t_SL sram_clock_$count]
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $parent"
  incr count
}

# Trunk of the packet tree
# From its mux at the west pin the packet clock runs to the middle of its sinks on M6 and M7, twice as
# wide and as far apart as a plain wire.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net [trunk_nets [clock_root_net clk_pkt]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  puts "clock: trunk net [$net getName]"
}
keep_trunk_layers

# Port budgets now count from the trees' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_trees

# Setup at the slow corner, then hold at both. The RVT delay cells, which the platform's *xp* pattern
# bars, serve hold repair.
repair_timing -setup
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_trees
source $::env(FLOW_DIR)/report_timing.tcl
report_worst_slack -min
report_tns -min

global_connect
write_def $results/4_1_cts.def
