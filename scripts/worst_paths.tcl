# Worst setup (REPORT_DELAY max) or hold (min) paths of one mode and corner, one per endpoint

source scripts/load_layout.tcl

set delay $::env(REPORT_DELAY)
set wanted 20

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return none }
  return [get_name $clock]
}

# Cell of a pin, or "port" for a pin of the block
proc pin_cell {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_property [$pin instance] ref_name]
}

proc pin_name {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_property $pin lib_pin_name]
}

# Worst paths
# The search keeps 20 endpoints in each clock's group, so an endpoint that two groups share is kept once,
# at its worst slack. Path objects last only until the next search, so every field is read here.
set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $wanted -endpoint_path_count 1]
set seen {}
set lines {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set endpoint [get_full_name $end]
  if {[dict exists $seen $endpoint]} continue
  dict set seen $endpoint 1
  lappend lines [list worst_path $::env(REPORT_MODE) $::env(REPORT_CORNER) $delay \
    [format %.2f [get_property $path slack]] \
    [get_full_name $start] [pin_cell $start] [pin_name $start] \
    $endpoint [pin_cell $end] [pin_name $end] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
  if {[llength $lines] == $wanted} break
}

# Violating endpoints of the whole design
set violating {}
foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  if {[get_property $path slack] < 0} {
    dict set violating [get_full_name [get_property $path endpoint]] 1
  }
}

foreach line $lines {
  puts $line
}
puts [list worst_done $::env(REPORT_MODE) $::env(REPORT_CORNER) $delay [llength $lines] [dict size $violating]]
