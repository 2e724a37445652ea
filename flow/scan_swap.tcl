# Plain flops become scan flops (DFFHQN to SDFH, same drive and Vt); the reset synchronizers stay plain

set block [ord::get_db_block]

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  return ""
}

# Flops whose D is reached from these nets through buffers and inverters only
proc flops_fed_by {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^DFFHQN} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        set out [pin_of $inst Y]
        if {$out ne ""} { lappend nets [$out getNet] }
      }
    }
  }
  return $found
}

# Reset synchronizers: the first stage takes a reset pin, the second the first
set reset_nets {}
foreach port {rst_pkt_n rst_odu_n presetn} {
  lappend reset_nets [[$block findBTerm $port] getNet]
}
set first_stages [flops_fed_by $reset_nets]
set second_stages [flops_fed_by [lmap inst $first_stages { [pin_of $inst QN] getNet }]]
set kept {}
foreach inst [concat $first_stages $second_stages] {
  dict set kept [$inst getName] 1
}

# The scan flop has two more pins, so each flop is built anew under its own name on the same nets.
set swapped 0
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[pin_of $inst $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [pin_of $scan $pin] connect $net }
  }
  incr swapped
}
puts "scan: $swapped flops swapped, [dict size $kept] reset synchronizer flops kept plain"
