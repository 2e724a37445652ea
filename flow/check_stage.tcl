# Holds a placed stage to its constraints, macros and supplies; any fault stops with an error

# Timed as sign-off times functional mode, with scan_en held low
set ::scan_enable_free 0
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# Every endpoint constrained; the timer counts one that only a set_max_delay bounds (a reset
# synchronizer's first stage) as unconstrained, so each of those must show a timed path.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open_ends 0
foreach line [split $text "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin]} continue
  if {![llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
    incr open_ends
    puts "check: $pin is unconstrained"
  }
}
if {$open_ends} { lappend faults "$open_ends unconstrained endpoints" }

# Macros: placed and fixed, inside the core, on the grid, facing east or west, apart from each other
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin on a net of its kind
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 5} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no [string tolower $type] net" }
    }
  }
}
if {$open} { lappend faults "$open supply pins unconnected" }

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults]} {
  error "check: [llength $faults] faults"
}
puts "check: constraints, macros and supplies hold"
