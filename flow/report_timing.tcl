# Setup by clock, the worst paths, and the cell mix

foreach clock {clk_pkt clk_odu pclk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "timing: %-8s worst setup slack %s ps, total negative %.1f ps" $clock $slack $total]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
check_setup -verbose

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr total
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "cells: %d standard cells, %.1f%% SLVT" $total [expr {100.0 * $slvt / $total}]]
report_design_area
