# Latest rising arrival at every sink of the three trees, SRAM clock pins included. In shift mode each
# tree carries its own copy of scan_clk, and arrivals count from the scan_clk pin.

source scripts/load_layout.tcl

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    lappend macro_pins $pin
  }
}

set tree_clocks [expr {$::env(REPORT_MODE) eq "shift" ? {scan_clk_pkt scan_clk_odu scan_clk_apb} : {clk_pkt clk_odu pclk}}]
foreach clock $tree_clocks {
  set arrivals {}
  set macros 0
  foreach pin [concat [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] $macro_pins] {
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    if {[dict exists $arrivals [get_full_name $pin]]} continue
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    if {$pin in $macro_pins} { incr macros }
  }
  set times [lsort -real [dict values $arrivals]]
  if {![llength $times]} {
    puts "sinks $clock 0"
    continue
  }
  puts [format "sinks %s %d %.1f %.1f %d" $clock [llength $times] [lindex $times 0] [lindex $times end] $macros]
}

# How far each SRAM clock pin leads the registers that feed it
foreach pin $macro_pins {
  set clocks [lmap found [get_property $pin clocks] { get_name $found }]
  set inputs {}
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {![get_property $input is_clock]} { lappend inputs $input }
  }
  set total 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[catch {get_property $start clocks} start_clocks]} continue
    if {[lindex [lmap found $start_clocks { get_name $found }] 0] ni $clocks} continue
    set total [expr {$total + [get_property $start arrival_max_rise]}]
    incr count
  }
  if {$count} {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "sram %s %s %.1f %.1f" [get_full_name $pin] [lindex $clocks 0] $arrival [expr {$total / $count - $arrival}]]
  }
}
