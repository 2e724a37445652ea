# ECO on the routed database: repair setup and hold where the extracted wires fail them, and route
# the changes again ahead of fill

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
set block [ord::get_db_block]

# RVT delay cells repair hold, as after the trees.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
keep_trunk_layers

proc worst_slacks {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  list [expr {$setup * 1e12}] [expr {$hold * 1e12}]
}

proc report_eco {when} {
  lassign [worst_slacks] setup hold
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
  }
  puts [format "eco: %-6s setup %.1f ps, hold %.1f ps, %d cells" $when $setup $hold $cells]
}

# Slack that the ECO holds setup and hold to, in ps (ECO_SETUP_TARGET, ECO_HOLD_TARGET). This session
# read the worst hold 3.4 to 6 ps above sign-off's on three routed layouts, so hold is held to 5 ps.
# Most of the gap is the port budgets' reference pin, which moves with both corners loaded.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 5}]

read_routed_parasitics 5_3_eco_before
report_eco before
lassign [worst_slacks] setup hold

# A layout that meets both is passed on as it stands. Where the router has its own repair on extracted
# wires, that repair runs; else one round of repair, legalization and incremental routing stands in.
if {$setup >= $setup_target && $hold >= $hold_target} {
  puts "eco: setup and hold met, nothing to repair"
} elseif {[info exists ::env(HOOK_DIR)]} {
  set ::hook_setup_margin $setup_target
  set ::hook_hold_margin $hold_target
  set ::hook_extraction_rules $platform/rcx_patterns.rules
  hook routed_repair
  read_routed_parasitics 5_3_eco_after
  report_eco after
} else {
  # Each cell's master and place, and each net's pins, so that the nets the repair touches can be rerouted
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set before_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }

  global_route -start_incremental
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_target
  }
  repair_timing -hold -hold_margin $hold_target
  detailed_placement
  check_placement

  # Nets of new, resized or moved cells, and nets whose pins changed, lose their wires.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne $pins} {
      dict set touched [$net getName] 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets rerouted"

  global_route -end_incremental -congestion_report_file $results/5_3_congestion.rpt
  detailed_route -output_drc $results/5_3_eco_drc.rpt -verbose 1
  check_antennas

  read_routed_parasitics 5_3_eco_after
  report_eco after
}

# A repair that stops short of its targets stops the flow.
lassign [worst_slacks] setup hold
if {$setup < $setup_target || $hold < $hold_target} {
  error [format "eco: setup %.1f ps and hold %.1f ps after repair, targets %s and %s ps" $setup $hold $setup_target $hold_target]
}

report_clock_trees
source $::env(FLOW_DIR)/report_timing.tcl
detailed_route -check_only -output_drc $results/5_3_eco_check.rpt

global_connect
write_def $results/5_3_eco.def
