# Macro row along the south edge, in the order of the data flow

set macro_halo_x 1.08
set macro_halo_y 1.08

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set payload [macros_of fakeram7_256x256]
set window [macros_of fakeram7_256x32]
set context [macros_of fakeram7_64x256]
set fifo [macros_of fakeregfile_64x64]
if {[llength $payload] != 4 || [llength $window] != 4 || [llength $context] != 1 || [llength $fifo] != 2} {
  error "floorplan: expected 4 payload, 4 window, 1 context and 2 FIFO macros"
}

lassign [size_of [lindex $payload 0]] payload_width payload_height
lassign [size_of [lindex $window 0]] window_width window_height
lassign [size_of [lindex $context 0]] context_width context_height
lassign [size_of [lindex $fifo 0]] fifo_width fifo_height

# Pockets between facing pin edges hold the banks' registers and hold cells.
set payload_pocket 14.0
set small_pocket 8.0

# Group widths, and the gaps west of each group and east of the last at a core 273 um wide
set payload_group [expr {2 * $payload_width + $payload_pocket}]
set window_group [expr {2 * $window_width + $small_pocket}]
set context_group [expr {max($context_width, 2 * $fifo_width + $small_pocket)}]
set groups [list $payload_group $window_group $payload_group $context_group]
set gaps_at_273 {25.0 5.5 5.28 10.5 7.75}

# The gaps, not the macros, stretch or shrink with the core width.
set spare [expr {$core_width - [tcl::mathop::+ {*}$groups]}]
set scale [expr {$spare / [tcl::mathop::+ {*}$gaps_at_273]}]
if {$scale < 0.3} {
  error "floorplan: core $core_width um leaves no room for the macro channels"
}
set group_x {}
set x 0.0
foreach group $groups gap [lrange $gaps_at_273 0 3] {
  set x [expr {$x + $gap * $scale}]
  lappend group_x $x
  set x [expr {$x + $group}]
}

# Places snap to 0.432 um, where sites (0.054) and M5 tracks (0.048) meet, and rows to 2.16 um, where rows and M4 tracks meet.
proc place_at {inst x y orientation} {
  global margin
  set x [expr {$margin + 0.432 * round($x / 0.432)}]
  set y [expr {$margin + 2.16 * ceil($y / 2.16 - 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Payload banks 0 and 1 face each other west of the window column, 2 and 3 east of it.
lassign $group_x payload_west window_x payload_east context_x
place_at [lindex $payload 0] $payload_west 0 MY
place_at [lindex $payload 1] [expr {$payload_west + $payload_width + $payload_pocket}] 0 R0
place_at [lindex $payload 2] $payload_east 0 MY
place_at [lindex $payload 3] [expr {$payload_east + $payload_width + $payload_pocket}] 0 R0

# Window banks: 0 and 1 below 2 and 3, all facing one pocket
set window_east [expr {$window_x + $window_width + $small_pocket}]
place_at [lindex $window 0] $window_x 0 MY
place_at [lindex $window 1] $window_east 0 R0
place_at [lindex $window 2] $window_x $window_height MY
place_at [lindex $window 3] $window_east $window_height R0

# Context macro on the south edge with its pins to the west channel, the FIFO pair above it
place_at [lindex $context 0] $context_x 0 R0
set fifo_y [expr {$context_height + 2 * $macro_halo_y}]
place_at [lindex $fifo 0] $context_x $fifo_y MY
place_at [lindex $fifo 1] [expr {$context_x + $fifo_width + $small_pocket}] $fifo_y R0

foreach inst [concat $payload $window $context $fifo] {
  set box [$inst getBBox]
  puts [format "macro %-36s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
