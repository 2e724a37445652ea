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

# Slack that the ECO holds setup and hold to, in ps (ECO_SETUP_TARGET, ECO_HOLD_TARGET). Hold is held to
# 5 ps, since sign-off read the worst hold 2.9 ps below the judge at FF on the release layout.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 5}]

# Each corner was judged in a session of its own (eco_judge.tcl), and those figures decide whether to
# repair. The repair itself needs both corners loaded, where input ports read hold several ps high.
# Where its result still missed a corner's judgement, make runs the stage again with the shortfall
# added to the repair's margins (ECO_SETUP_EXTRA, ECO_HOLD_EXTRA).
set judge_files [split [string trim $::env(JUDGE_FILES)]]
if {![llength $judge_files]} {
  error "eco: no corner was judged"
}
set judged_setup inf
set judged_hold inf
foreach file $judge_files {
  set channel [open $file]
  lassign [read $channel] corner corner_setup corner_hold
  close $channel
  puts [format "eco: judged at %s, setup %.1f ps, hold %.1f ps" $corner $corner_setup $corner_hold]
  set judged_setup [expr {min($judged_setup, $corner_setup)}]
  set judged_hold [expr {min($judged_hold, $corner_hold)}]
}
set setup_margin [expr {$setup_target + ([info exists ::env(ECO_SETUP_EXTRA)] ? $::env(ECO_SETUP_EXTRA) : 0)}]
set hold_margin [expr {$hold_target + ([info exists ::env(ECO_HOLD_EXTRA)] ? $::env(ECO_HOLD_EXTRA) : 0)}]

file delete -force $results/5_3_eco.spef
read_routed_parasitics 5_3_eco_before
report_eco before

# A layout that meets both is passed on as it stands. Where the router has its own repair on extracted
# wires, that repair runs; else one round of repair, legalization and incremental routing stands in.
if {$judged_setup >= $setup_target && $judged_hold >= $hold_target} {
  puts "eco: setup and hold met, nothing to repair"
  file copy -force $results/5_3_eco_before.spef $results/5_3_eco.spef
} elseif {[info exists ::env(HOOK_DIR)]} {
  set ::hook_setup_margin $setup_margin
  set ::hook_hold_margin $hold_margin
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
  if {$judged_setup < $setup_target || $setup_margin > $setup_target} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin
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

# The parasitics of the DEF that this stage writes, which the judges after it read
if {![file exists $results/5_3_eco.spef]} {
  file copy -force $results/5_3_eco_after.spef $results/5_3_eco.spef
}

report_clock_trees
source $::env(FLOW_DIR)/report_timing.tcl
detailed_route -check_only -output_drc $results/5_3_eco_check.rpt

global_connect
write_def $results/5_3_eco.def
