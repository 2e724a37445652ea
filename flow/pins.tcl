# Pin order: each edge lists its ports in order, west and east from north to south, north from west to east

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/fixed_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Packet side: control and clock on top, then the word from byte 0, whose label and control word feed the band
set west [concat pkt_tvalid pkt_tlast pkt_tready clk_pkt rst_pkt_n \
  [bus pkt_tkeep 31 0] [bus pkt_tdata 255 0]]

# ODU side, in the band above the macro row
set east [concat clk_odu rst_odu_n odu_ready odu_valid odu_sos odu_ais odu_sof odu_mfs \
  [bus odu_sof_lane 3 0] [bus odu_flow 5 0] [bus odu_data 127 0]]

# APB and scan, above the APB slave
set north [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  [bus apb_paddr 11 0] [bus apb_pwdata 31 0] [bus apb_prdata 31 0] \
  scan_mode scan_en [bus scan_in 15 0] [bus scan_out 15 0]]

# The scan clock stands alone at the north edge's west end, beside the packet tree's mux, so that the
# largest tree gets the shortest scan clock branch.
set north_west scan_clk

# Every port must be in one list, once
set listed [concat $west $east $north $north_west]
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "pins: a port is listed twice"
}
foreach port $ports {
  if {$port ni $listed} { error "pins: $port has no edge" }
}
foreach port $listed {
  if {$port ni $ports} { error "pins: $port is not a port of the design" }
}

# Spreads the ports evenly from one end of a stretch to the other, alternating between two layers
proc place_edge {ports edge from to layers} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set i 0
  foreach port $ports {
    set along [expr {$from + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % 2}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr i
  }
  puts [format "pins: %-5s %3d ports, %.3f um apart, %.2f to %.2f um" $edge $count $step $from $to]
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Top of the macro row and the span of the western payload pair
set row_top 0.0
set apb_west $die_width
set apb_east 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_top [expr {max($row_top, [$box yMax] / double($dbu))}]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set x [expr {[$box xMin] / double($dbu)}]
    if {$x < $apb_west} { set apb_west $x }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) < $apb_west + 50} {
    set apb_east [expr {max($apb_east, [$box xMax] / double($dbu))}]
  }
}

# West and east pins count from the north, so the lists are placed from the top down.
place_edge [lreverse $west] west [expr {$core_bottom + 1}] [expr {$core_top - 1}] {M4 M6}
place_edge [lreverse $east] east [expr {$row_top + 2}] [expr {$core_top - 1}] {M4 M6}
place_edge $north north $apb_west $apb_east {M5 M7}
set core_left [expr {[$core xMin] / double($dbu)}]
place_pin -pin_name $north_west -layer M7 -location [list [expr {$core_left + 1.5}] $die_height] -force_to_die_boundary

# Tree roots
# Each clock tree starts at the mux behind its functional clock pin, so the mux is fixed beside that pin
# before placement, and the tree's trunk runs from there.
proc root_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getInst] }
  }
  error "pins: $port drives no clock mux"
}

set core_right [expr {[$core xMax] / double($dbu)}]
foreach port {clk_pkt clk_odu pclk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set x [expr {max($core_left + 1.08, min($pin_x, $core_right - 2.16))}]
  set y [expr {max($core_bottom, min($pin_y, $core_top - 0.54))}]
  place_beside [root_mux $port] $x $y
}

# Scan clock branches
# scan_clk drives both scan inputs of each root mux through a buffered branch of its own, so that the
# long run to the east mux does not slow the edge at the others. The branch runs along the top rows
# from the pin, with a buffer at the middle of each stretch of at most 55 um, the last one nearest the mux.
set scan_clk_net [[$block findBTerm scan_clk] getNet]
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set branch_y [expr {$core_top - 1.62}]
foreach {port branch} {clk_pkt pkt clk_odu odu pclk apb} {
  set mux [root_mux $port]
  set load_pins {}
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] eq $scan_clk_net} { lappend load_pins [get_pins "[$mux getName]/[[$iterm getMTerm] getName]"] }
  }
  lassign [$mux getLocation] mux_x mux_y
  set mux_x [expr {$mux_x / double($dbu)}]
  set length [expr {abs($mux_x - $pin_x)}]
  set count [expr {max(1, int(ceil($length / 55.0)))}]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set x [expr {$pin_x + ($i + 0.5) * ($mux_x - $pin_x) / $count}]
    set name scan_clk_${branch}_$i
    set buffer [get_full_name [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $load_pins \
      -buffer_name $name -net_name ${name}_net -location [list $x $branch_y]]]
    place_beside [$block findInst $buffer] $x $branch_y
    set load_pins [get_pins $buffer/A]
  }
  puts [format "pins: scan clock branch to %s, %.1f um, %d buffers" [$mux getName] $length $count]
}

write_def $results/2_2_pins.def
