# Scan chains by location: 14 on the packet tree, one each on the ODU and APB trees

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_clocks {clk_pkt 14 clk_odu 1 pclk 1}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  return ""
}

proc is_scan_flop {inst} {
  regexp {^SDFH} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}

# Tree of each clock: from its port through buffers, inverters, the clock mux and clock gates to the flops
set domain {}
foreach {clock count} $chain_clocks {
  set nets [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { dict set domain [$inst getName] $clock }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
}

# The flop that drives a net, through buffers and inverters
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[is_flop $driver]} { return $driver }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$driver getMaster] getName]]} { return "" }
    set net [[pin_of $driver A] getNet]
  }
  return ""
}

# Synchronizer stages: a first stage takes a flop of another tree, its second stage takes the first.
# Each second stage follows its first stage in the chain, so no chain ends on a first stage.
proc tree_of {inst} {
  global domain
  if {$inst eq "" || ![dict exists $domain [$inst getName]]} { return "" }
  dict get $domain [$inst getName]
}

set first_stages {}
set sources {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set source [driving_flop [[pin_of $inst D] getNet]]
  dict set sources [$inst getName] $source
  set from [tree_of $source]
  if {$from ne "" && $from ne [tree_of $inst]} {
    dict set first_stages [$inst getName] 1
  }
}
set second_of {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set source [dict get $sources [$inst getName]]
  if {$source ne "" && [dict exists $first_stages [$source getName]] && [tree_of $source] eq [tree_of $inst]} {
    dict set second_of [$source getName] $inst
  }
}
set first_stage_count [dict size $first_stages]

# Flops of each tree, parted into chains by columns of equal count, then up and down each column in bands
proc chain_order {insts count} {
  global dbu
  set placed {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set placed [lsort -real -index 1 $placed]
  set chains {}
  set size [expr {int(ceil([llength $placed] / double($count)))}]
  for {set c 0} {$c < $count} {incr c} {
    set column [lrange $placed [expr {$c * $size}] [expr {($c + 1) * $size - 1}]]
    set bands {}
    foreach entry $column {
      dict lappend bands [expr {int([lindex $entry 2] / 5.4)}] $entry
    }
    set order {}
    set upward 1
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -real -index 1 [dict get $bands $band]]
      if {!$upward} { set row [lreverse $row] }
      set upward [expr {!$upward}]
      foreach entry $row { lappend order [lindex $entry 0] }
    }
    lappend chains $order
  }
  return $chains
}

set chains {}
foreach {clock count} $chain_clocks {
  set members {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [dict exists $domain [$inst getName]] && [dict get $domain [$inst getName]] eq $clock} {
      lappend members $inst
    }
  }
  if {[llength $members] < $count} {
    error "scan: $clock has [llength $members] scan flops for $count chains"
  }
  foreach chain [chain_order $members $count] {
    lappend chains $chain
  }
}

# Move each second stage behind its first stage
set second_names {}
dict for {first second} $second_of {
  dict set second_names [$second getName] 1
}
set ordered {}
foreach chain $chains {
  set order {}
  foreach inst $chain {
    if {[dict exists $second_names [$inst getName]]} continue
    lappend order $inst
    if {[dict exists $second_of [$inst getName]]} {
      lappend order [dict get $second_of [$inst getName]]
    }
  }
  lappend ordered $order
}

foreach chain $ordered {
  if {[dict exists $first_stages [[lindex $chain end] getName]]} {
    error "scan: a chain ends on the synchronizer stage [[lindex $chain end] getName]"
  }
}

# Flops that no clock port reaches are a fault of the tree, not of the chains.
set stitched 0
foreach chain $ordered { incr stitched [llength $chain] }
set scan_total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr scan_total }
}
if {$stitched != $scan_total} {
  error "scan: $scan_total scan flops, but $stitched on a clock tree"
}

# Ports are joined through AND gates with scan_mode, so every scan port is constant in functional mode.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc gate_near {name inst input_net output_net} {
  global block and_master scan_mode_net
  set gate [odb::dbInst_create $block $and_master $name]
  [pin_of $gate A] connect $input_net
  [pin_of $gate B] connect $scan_mode_net
  [pin_of $gate Y] connect $output_net
  set box [$inst getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  return $gate
}

set index 0
foreach chain $ordered {
  set first [lindex $chain 0]
  set last [lindex $chain end]

  # Chain input
  set in_net [odb::dbNet_create $block scan_chain_in_$index]
  gate_near scan_in_gate_$index $first [port_net "scan_in\[$index\]"] $in_net
  [pin_of $first SI] connect $in_net

  # Flop to flop, through QN, so every stage inverts
  for {set k 1} {$k < [llength $chain]} {incr k} {
    set previous [lindex $chain [expr {$k - 1}]]
    set qn [pin_of $previous QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${index}_$k]
      $qn connect $net
    }
    [pin_of [lindex $chain $k] SI] connect $net
  }

  # Chain output: the port leaves its tie and takes the last flop
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if {[$out_bterm getNet] ne "NULL"} { $out_bterm disconnect }
  set out_net [odb::dbNet_create $block scan_chain_out_$index]
  $out_bterm connect $out_net
  set qn [pin_of $last QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block scan_chain_${index}_last]
  }
  gate_near scan_out_gate_$index $last [$qn getNet] $out_net

  puts [format "scan: chain %2d, %4d flops" $index [llength $chain]]
  incr index
}

# Shift enable on every scan flop
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { [pin_of $inst SE] connect $scan_enable_net }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
  set net [[pin_of $inst [expr {[regexp {^TIEHI} [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}
puts "scan: $stitched flops in [llength $ordered] chains, $first_stage_count synchronizer first stages"
