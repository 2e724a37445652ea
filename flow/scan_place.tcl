# First placement, scan chains by location, and buffers at the ports

source $::env(FLOW_DIR)/load.tcl

# A quick placement only gives the flops places to order the chains by.
global_placement -density 0.5 -skip_routability

source $::env(FLOW_DIR)/scan_stitch.tcl

# Ports under case analysis get their buffer by hand, since buffer_ports passes them over.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name ${port}_buffer
  }
}

# Every other port still without a buffer of its own gets one by hand: the clock inputs (ahead of their
# root muxes) and the ports that the scan gates meet.
set block [ord::get_db_block]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {![llength [$net getITerms]]} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
  }
  if {$buffered && [llength [$net getITerms]] == 1} continue
  set port [$bterm getName]
  if {$port in {clk_pkt clk_odu pclk scan_clk}} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$net getName]] \
      -buffer_name ${port}_buffer -net_name ${port}_root
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$count -net_name port_net_$count
    incr count
  }
  puts "scan: buffer on port $port"
}

# Output port buffers
# Each one stands beside its pin, so the wire from the buffer to the pin stays short. A long one would be
# counted only in part by the block's timing models, whose load axis leaves the port's own wire out.
source $::env(FLOW_DIR)/fixed_cells.tcl
set dbu [$block getDefUnits]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan: output [$bterm getName] has no buffer of its own"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set x [expr {max([$core xMin] / double($dbu), min($x, [$core xMax] / double($dbu) - 1.0))}]
  set y [expr {max([$core yMin] / double($dbu), min($y, [$core yMax] / double($dbu) - 0.27))}]
  place_beside $driver $x $y
}

global_connect
write_def $results/3_1_scan.def
