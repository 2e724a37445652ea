# Walks over the clock trees in the database

# Cells that a tree passes through on its way from the root mux to the registers
proc clock_pass_cell {inst} {
  regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return ""
}

# Name of the mux at the root of the tree that a clock net belongs to
proc root_of_net {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![clock_pass_cell $inst]} { return [$inst getName] }
    set net [[cell_input $inst] getNet]
  }
}

# A net that reaches the root through buffers alone
proc is_ungated_leaf {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![clock_pass_cell $inst]} { return 1 }
    if {![string match BUF* $master]} { return 0 }
    set net [[cell_input $inst] getNet]
  }
}

# Nets from a clock port through its pin buffer to the root mux, and the mux's output net
proc clock_input_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $net]
  while 1 {
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq ""} { error "clock: $port drives no mux" }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} { set net [$out getNet] }
    }
    if {![string match BUF* [[$inst getMaster] getName]]} { return [list $nets $net] }
    lappend nets $net
  }
}

proc clock_root_net {port} {
  lindex [clock_input_nets $port] 1
}

# Ungated leaf of a tree whose driver stands nearest to a pin
proc nearest_ungated_leaf {root iterm} {
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal]} continue
      set net [$out getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[root_of_net $net] ne $root || ![is_ungated_leaf $net]} continue
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# The nets from the root mux down to the first net that branches, that net included
proc trunk_nets {net} {
  set trunk {}
  while 1 {
    lappend trunk $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return $trunk }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $trunk }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} { set net [$out getNet] }
    }
  }
}

# The packet tree's trunk and the scan clock's branches keep to M6 and M7, where the router can be
# told so. The branches are constant in the flow's constraints, so nothing else keeps them off the
# thin lower layers, whose resistance the ODU branch's 276 um would feel.
proc keep_trunk_layers {} {
  set ::hook_layer_nets {}
  foreach net [trunk_nets [clock_root_net clk_pkt]] {
    lappend ::hook_layer_nets [$net getName] M6-M7
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_clk_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ::hook_layer_nets [[$iterm getNet] getName] M6-M7
      }
    }
  }
  hook net_layers
}

# Latest rising arrival at every sink of each tree, SRAM clock pins included: skew and insertion
# delay, and how far each SRAM leads the registers that feed it
proc report_clock_trees {} {
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] { lappend macro_pins $pin }
  }
  foreach clock {clk_pkt clk_odu pclk} {
    set arrivals {}
    foreach pin [concat [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] $macro_pins] {
      if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock: %-8s %5d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  foreach pin $macro_pins {
    set clocks [lmap found [get_property $pin clocks] { get_name $found }]
    set cell [get_cells -of_objects $pin]
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $input is_clock]} { lappend inputs $input }
    }
    set total 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {[catch {get_property $start clocks} start_clocks]} continue
      if {[lindex [lmap found $start_clocks { get_name $found }] 0] ni $clocks} continue
      set total [expr {$total + [get_property $start arrival_max_rise]}]
      incr count
    }
    if {!$count} continue
    set arrival [get_property $pin arrival_max_rise]
    puts [format "clock:   %-48s %s at %.1f ps, leads %d feeding registers by %.1f ps" [get_full_name $pin] \
      [lindex $clocks 0] $arrival $count [expr {$total / $count - $arrival}]]
  }
}

# Nets of a tree that drive register clock pins, through buffers alone from its root
proc ungated_leaves {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal]} continue
      set net [$out getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set registers 0
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} { incr registers }
      }
      if {$registers && [root_of_net $net] eq $root && [is_ungated_leaf $net]} { lappend leaves $inst }
    }
  }
  return $leaves
}

# Hangs an SRAM clock pin on the tree with a buffer of its own beside the pin, fed from the same net as
# the nearest leaf buffer, so the pin sees the edge at the leaves' level.
proc hang_on_tree {iterm leaves buffer_cell name} {
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[cell_input $best] getNet]
  $iterm connect $parent
  set dbu [[ord::get_db_block] getDefUnits]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return [$parent getName]
}
