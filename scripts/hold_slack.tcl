# Worst hold slack and the misses in one mode and corner; with REPORT_AREA, the hold-repair cells' area

source scripts/load_layout.tcl

set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
  puts "hold none"
} else {
  # Path objects last only until the next search, so the worst one is read first.
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "hold %.1f %d %s" $slack $misses $endpoint]
}

# Hold buffers are named hold by the repair. Delay cells count too, whatever their name, since the flow
# uses them for hold alone, so a renamed repair still shows. Taps, fillers, decaps and macros count as no
# cells.
if {[info exists ::env(REPORT_AREA)]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set hold_area 0.0
  set cell_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  puts [format "area %.1f %.1f %d" $hold_area $cell_area $hold_cells]
}
