# Hand-off views of the final layout, one step a session (HANDOFF_STEP: abstract, SS, TT, FF or check)

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64}
set_thread_count $::env(THREADS)

# Technology, cells and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $results/6_final.def
set block [ord::get_db_block]
set die [$block getDieArea]

# Abstract and pin order
if {$step eq "abstract"} {
  write_abstract_lef $handoff/minehead_iwf.lef

  set listing [open $handoff/minehead_iwf.pins.txt w]
  puts $listing "# edge layer order port x_um y_um, signal ports only"
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
          [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
        set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend pins [list $edge [[$box getTechLayer] getName] $along [$bterm getName] $x $y]
      }
    }
  }
  # Counted along each edge from its lower or left end
  set order 0
  set last ""
  foreach pin [lsort -index 0 [lsort -integer -index 2 $pins]] {
    lassign $pin edge layer along name x y
    if {$edge ne $last} {
      set order 0
      set last $edge
    }
    incr order
    puts $listing [format "%-6s %-3s %4d %-24s %10.3f %10.3f" $edge $layer $order $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $listing
  exit
}

# Timing model of one corner
# With several corners loaded, every view would get the slow corner's clock-to-output, so each corner has its own session.
set libs $platform/lib/NLDM
if {$step in {SS TT FF}} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_AO_${vt}_${step}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${step}_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_${step}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${step}_nldm_220123.lib
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${step}_nldm_211120.lib.gz
  }
  foreach macro $macro_masters {
    read_liberty $libs/$macro.lib
  }
  read_spef $results/6_final.spef

  # SDC_FILE is the functional SDC without its set_driving_cell lines, because write_timing_model would count the
  # clock port's driving cell into every arc.
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name minehead_iwf_$step -cell_name minehead_iwf $handoff/minehead_iwf_$step.lib
  exit
}

# Checks of the views
set failures 0
proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]

# Abstract: every port a pin, and the die's size
read_lef $handoff/minehead_iwf.lef
set master [[ord::get_db] findMaster minehead_iwf]
if {$master eq "NULL"} {
  fail "lef: no macro minehead_iwf"
} else {
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  foreach port $ports {
    if {$port ni $pins} {
      fail "lef: port $port has no pin"
    }
  }
  foreach pin $pins {
    if {$pin ni $ports} {
      fail "lef: pin $pin is no port"
    }
  }
  set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  set die_size [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  if {$size ne $die_size} {
    fail "lef: size $size, die $die_size"
  }
  puts "check: lef [llength $pins] pins for [llength $ports] ports, size $size, die $die_size"
}

# Timing models: read back, every port, and the clock-to-output of each output
set clock_to_output {}
foreach corner {SS TT FF} {
  set file $handoff/minehead_iwf_$corner.lib
  if {[catch {read_liberty $file} message]} {
    fail "lib $corner: $message"
    continue
  }
  set cell [get_lib_cells -quiet minehead_iwf_$corner/minehead_iwf]
  if {$cell eq ""} {
    fail "lib $corner: no cell minehead_iwf"
    continue
  }
  set names {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [[$members next] name]
      }
      $members finish
    } else {
      lappend names [$port name]
    }
  }
  $iterator finish
  set missing [lmap port $ports { expr {$port in $names ? [continue] : $port} }]
  if {[llength $missing]} {
    fail "lib $corner: [llength $missing] ports missing ([lrange $missing 0 4])"
  }
  puts "check: lib $corner [llength $names] ports for [llength $ports]"

  # Worst table entry of each output's clock arcs, from the file itself
  set text [read [set channel [open $file]]]
  close $channel
  set pin ""
  set edge 0
  set delay 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set edge 0
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set edge 0
    } elseif {[regexp {timing_type\s*:\s*"?(rising_edge|falling_edge)} $line]} {
      set edge 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
      set delay [string match cell_* $table]
    } elseif {$edge && $delay && [regexp {^\s*values\s*\((.*)} $line -> numbers]} {
      foreach number [regexp -all -inline {[-0-9.eE+]+} $numbers] {
        if {![dict exists $clock_to_output $corner $pin] || $number > [dict get $clock_to_output $corner $pin]} {
          dict set clock_to_output $corner $pin $number
        }
      }
    }
  }
}

# Faster corners, shorter clock-to-output
if {[dict exists $clock_to_output SS]} {
  foreach corner {TT FF} {
    if {![dict exists $clock_to_output $corner]} {
      fail "lib $corner: no clock-to-output arcs"
      continue
    }
    set slower 0
    dict for {pin slow} [dict get $clock_to_output SS] {
      if {![dict exists $clock_to_output $corner $pin]} {
        fail "lib $corner: $pin has no clock arc"
      } elseif {[dict get $clock_to_output $corner $pin] >= $slow} {
        incr slower
      }
    }
    set worst_slow [tcl::mathfunc::max {*}[dict values [dict get $clock_to_output SS]]]
    set worst [tcl::mathfunc::max {*}[dict values [dict get $clock_to_output $corner]]]
    if {$slower} {
      fail "lib $corner: $slower outputs as slow as at SS or slower"
    }
    puts "check: lib $corner clock-to-output up to $worst, SS up to $worst_slow, over [dict size [dict get $clock_to_output SS]] outputs"
  }
} else {
  fail "lib SS: no clock-to-output arcs"
}

puts "check: $failures failures"
exit [expr {$failures ? 1 : 0}]
