# Worst setup and hold of a routed layout at one corner, for the ECO stage's decisions
# With both corners loaded, the port budgets' reference pin moves and input ports read hold several ps
# high, so each corner is judged in a session of its own, as sign-off times them. JUDGE_MODE names a mode
# other than the functional one, whose constraints SDC_FILE then holds.

source $::env(FLOW_DIR)/load.tcl

read_spef $results/$::env(JUDGE_SPEF)
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay min -group_path_count 3 -format end

set corner $::env(CORNERS)
if {[info exists ::env(JUDGE_MODE)]} {
  set corner $::env(JUDGE_MODE)-$corner
}
set verdict [open $::env(JUDGE_OUT) w]
puts $verdict [format "%s %.1f %.1f" $corner $setup $hold]
close $verdict
puts [format "judge: %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
