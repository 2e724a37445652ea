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
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [list 0 0 [$die dx] [$die dy]]

proc nearest_edge {outline x y} {
  lassign $outline x_low y_low x_high y_high
  set gaps [list [expr {$x - $x_low}] west [expr {$x_high - $x}] east [expr {$y - $y_low}] south [expr {$y_high - $y}] north]
  lindex [lsort -integer -stride 2 -index 0 $gaps] 1
}

# Rectangles that cover area except the holes, in vertical strips
proc cover {area holes} {
  lassign $area x_low y_low x_high y_high
  set edges [list $x_low $x_high]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x_low && $x < $x_high} { lappend edges $x }
    }
  }
  set edges [lsort -integer -unique $edges]
  set strips {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [list [list $y_low $y_high]]
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left >= $right || $hole_right <= $left} continue
      set remaining {}
      foreach span $spans {
        lassign $span bottom top
        if {$hole_top <= $bottom || $hole_bottom >= $top} {
          lappend remaining $span
          continue
        }
        if {$hole_bottom > $bottom} { lappend remaining [list $bottom $hole_bottom] }
        if {$hole_top < $top} { lappend remaining [list $hole_top $top] }
      }
      set spans $remaining
    }
    if {[llength $strips] && [lindex $strips end 2] eq $spans} {
      lset strips end 1 $right
    } else {
      lappend strips [list $left $right $spans]
    }
  }
  set rectangles {}
  foreach strip $strips {
    lassign $strip left right spans
    foreach span $spans {
      lappend rectangles [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rectangles
}

# Abstract and pin order
if {$step eq "abstract"} {
  set abstract $handoff/minehead_iwf.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Obstructions
  # The tool covers every occupied layer with one rectangle, implant layers included, and runs it over the pins.
  # Its pins are kept, and the cover is drawn again on the routing layers only, one pitch clear of every pin.
  set channel [open $abstract]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  set end [string first "\nEND minehead_iwf\n" $text]
  if {$start < 0 || $end < $start} {
    error "abstract: no obstruction section in $abstract"
  }
  set layers {}
  foreach {match name} [regexp -all -inline -line {^\s*LAYER (\S+) ;} [string range $text $start $end]] {
    if {[[$tech findLayer $name] getType] eq "ROUTING"} {
      lappend layers $name
    }
  }

  set pin_shapes {}
  foreach line [split [string range $text 0 $start] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend pin_shapes $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
  }

  set section "  OBS\n"
  foreach name $layers {
    set pitch [[$tech findLayer $name] getPitch]
    set holes {}
    if {[dict exists $pin_shapes $name]} {
      foreach shape [dict get $pin_shapes $name] {
        lassign $shape x0 y0 x1 y1
        lappend holes [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
      }
    }
    append section "    LAYER $name ;\n"
    foreach rectangle [cover $outline $holes] {
      append section "     RECT  [join [lmap value $rectangle { expr {$value / double($dbu)} }]] ;\n"
    }
  }
  append section "  END"
  set channel [open $abstract w]
  puts -nonewline $channel "[string range $text 0 $start]$section[string range $text $end end]"
  close $channel

  set listing [open $handoff/minehead_iwf.pins.txt w]
  puts $listing "# edge layer order port x_um y_um, signal ports only"
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
        set edge [nearest_edge $outline $x $y]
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

  # SDC_FILE is the functional SDC without its set_driving_cell and set_load lines. write_timing_model would count
  # the clock port's driving cell into every arc. It also sets the output load aside, but the parasitics are reduced
  # with the load when the SDC first times the design, so each output table would add the load a second time.
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name minehead_iwf_$step -cell_name minehead_iwf $handoff/minehead_iwf_$step.lib

  # The layout's own port timing at the SDC's output load, for the check
  # The parasitics are read again, since their reduction keeps the load that they were first timed with.
  # write_timing_model sets the SDC's derates aside, so these figures are taken without derates as well.
  read_sdc $handoff/func_loads.sdc
  read_spef $results/6_final.spef
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  set figures [open $handoff/port_timing_$step.txt w]
  puts $figures "# kind port clock ps: clock-to-output from the clock port, or setup at the port"

  # Clock to output: arrival at the port after the launching edge, worst path from each clock
  foreach port [get_ports * -filter "direction == output"] {
    set worst {}
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 50 -endpoint_path_count 50] {
      if {[get_property [get_property $path_end startpoint] is_port]} continue
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path_end path] tag] -> clock mark]} {
        error "no launching clock in path tag [[$path_end path] tag]"
      }
      set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set figure [sta::time_sta_ui [expr {[$path_end data_arrival_time] - $launch}]]
      if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
        dict set worst $clock $figure
      }
    }
    dict for {clock figure} $worst {
      puts $figures [format "output %s %s %.3f" [get_full_name $port] $clock $figure]
    }
  }

  # Setup at an input: data delay from the port, less the capture clock's latency, plus the register's setup.
  # Resets are held by set_max_delay, whose path ends give the same three terms.
  foreach port [get_ports * -filter "direction == input"] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set worst {}
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      if {![$path_end is_check] && ![$path_end is_path_delay]} continue
      set edge [$path_end target_clk_edge]
      if {$edge eq "NULL"} continue
      set clock [get_name [$edge clock]]
      set start [get_property [lindex [get_property $path_end points] 0] arrival]
      set figure [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start \
        - [sta::time_sta_ui [$path_end target_clk_delay]] + [sta::time_sta_ui [$path_end margin]]}]
      if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
        dict set worst $clock $figure
      }
    }
    dict for {clock figure} $worst {
      puts $figures [format "input %s %s %.3f" [get_full_name $port] $clock $figure]
    }
  }
  close $figures
  exit
}

# Checks of the views
set failures 0
proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]

# Abstract: every port a pin on its own edge, supplies on M9, obstructions on the routing layers only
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

  set layout_edges {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layout_edges [$bterm getName] [nearest_edge $outline \
          [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}] [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
      }
    }
  }
  lassign $outline x_low y_low x_high y_high
  set by_edge {west 0 east 0 north 0 south 0}
  set pin_shapes {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        dict lappend pin_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr shapes
        if {$supply} {
          if {$layer ne "M9"} {
            fail "lef: supply $name has a shape on $layer"
          }
          continue
        }
        if {[$box xMin] > $x_low && [$box xMax] < $x_high && [$box yMin] > $y_low && [$box yMax] < $y_high} {
          fail "lef: pin $name lies inside the block"
        }
        set edge [nearest_edge $outline [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[dict exists $layout_edges $name] && $edge ne [dict get $layout_edges $name]} {
          fail "lef: pin $name on the $edge edge, in the layout on the [dict get $layout_edges $name] edge"
        }
        dict incr by_edge $edge
      }
    }
    if {$supply} {
      dict set supplies $name $shapes
    }
  }
  puts "check: lef signal pins by edge: [join [lmap {edge count} $by_edge { list $edge $count }] {, }]"
  foreach name {VDD VSS} {
    if {![dict exists $supplies $name] || ![dict get $supplies $name]} {
      fail "lef: no supply pin $name"
    }
  }
  puts "check: lef supply pins: [join [lmap {name count} $supplies { string cat "$name $count shapes" }] {, }], all on M9"

  # Every routing layer up to the highest one of the supply grid
  set top_level 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  set expected {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      lappend expected [$layer getName]
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach name [dict keys $obstructions] {
    if {$name ni $expected} {
      fail "lef: obstruction on $name"
    }
  }
  set block_area [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
  set shares {}
  foreach name $expected {
    if {![dict exists $obstructions $name]} {
      fail "lef: no obstruction on $name"
      continue
    }
    set area 0.0
    set covered 0
    foreach rectangle [dict get $obstructions $name] {
      lassign $rectangle x0 y0 x1 y1
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
      if {![dict exists $pin_shapes $name]} continue
      foreach shape [dict get $pin_shapes $name] {
        lassign $shape pin_left pin_bottom pin_right pin_top
        if {$x0 < $pin_right && $x1 > $pin_left && $y0 < $pin_top && $y1 > $pin_bottom} {
          incr covered
        }
      }
    }
    if {$covered} {
      fail "lef: obstructions on $name cover $covered pin shapes"
    }
    lappend shares "$name [format %.1f [expr {100.0 * $area / $block_area}]]%"
  }
  puts "check: lef obstructions, share of the block: [join $shares {, }]"
}

# Liberty arcs of a model at one output load: {kind port clock} -> worst of rise and fall in ps
proc interpolate {points values at} {
  set last [expr {[llength $points] - 1}]
  if {$last == 0} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < $last - 1 && $at > [lindex $points $i+1]} {
    incr i
  }
  lassign [lrange $points $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# Table at the given load and the smallest slews
proc table_value {table templates load} {
  set name [dict get $table template]
  if {![dict exists $table values]} {
    error "table $name has no values"
  }
  set values [dict get $table values]
  if {$name eq "scalar"} {
    if {[llength $values] != 1} {
      error "scalar table with [llength $values] values"
    }
    return [lindex $values 0]
  }
  if {![dict exists $templates $name]} {
    error "no template $name"
  }
  set template [dict get $templates $name]
  set axes {}
  foreach number {1 2 3} {
    if {![dict exists $template variable_$number]} break
    if {[dict exists $table index_$number]} {
      set points [dict get $table index_$number]
    } else {
      set points [dict get $template index_$number]
    }
    lappend axes [list [dict get $template variable_$number] $points]
  }
  set size 1
  foreach axis $axes {
    set size [expr {$size * [llength [lindex $axis 1]]}]
  }
  if {![llength $axes] || [llength $values] != $size} {
    error "table $name has [llength $values] values for [llength $axes] axes of $size points"
  }

  # Values run along the last axis first
  foreach axis [lreverse $axes] {
    lassign $axis variable points
    set width [llength $points]
    set reduced {}
    for {set first 0} {$first < [llength $values]} {incr first $width} {
      set row [lrange $values $first [expr {$first + $width - 1}]]
      switch -glob $variable {
        total_output_net_capacitance {
          lappend reduced [interpolate $points $row $load]
        }
        *_transition {
          lappend reduced [lindex $row [lsearch -exact -real $points [tcl::mathfunc::min {*}$points]]]
        }
        default {
          error "table $name varies with $variable"
        }
      }
    }
    set values $reduced
  }
  return [lindex $values 0]
}

proc read_model_arcs {file load} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {\\\n} $text " " text

  set time_scale {1ps 1.0 10ps 10.0 100ps 100.0 1ns 1000.0}
  set capacitance_scale {ff 1.0 pf 1000.0}
  set scale 1.0
  set templates {}
  set stack {}
  set arcs {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      switch $group {
        timing {
          set timing {}
        }
        lu_table_template - cell_rise - cell_fall - rise_constraint - fall_constraint {
          set table [dict create template $name]
        }
      }
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "line $number: unmatched brace"
      }
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      switch $group {
        lu_table_template {
          dict set templates $name $table
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          dict set timing $group $table
        }
        timing {
          lappend arcs [list [lindex [lsearch -index 0 -inline $stack pin] 1] $timing]
        }
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;?$} $line -> attribute value]} {
      set value [string trim $value]
      switch $attribute {
        time_unit {
          if {![dict exists $time_scale $value]} {
            error "line $number: time unit $value"
          }
          set scale [dict get $time_scale $value]
        }
        variable_1 - variable_2 - variable_3 {
          dict set table $attribute $value
        }
        related_pin - timing_type {
          dict set timing $attribute $value
        }
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> attribute value]} {
      switch $attribute {
        capacitive_load_unit {
          lassign [split [string map {\" ""} $value] ,] amount unit
          set unit [string tolower [string trim $unit]]
          if {![dict exists $capacitance_scale $unit]} {
            error "line $number: capacitance unit $unit"
          }
          set load [expr {$load / ([string trim $amount] * [dict get $capacitance_scale $unit])}]
        }
        index_1 - index_2 - index_3 - values {
          dict set table $attribute [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $value]
        }
      }
      continue
    }
    error "line $number not understood: $line"
  }
  if {[llength $stack]} {
    error "group [lindex $stack end] not closed"
  }

  set figures {}
  foreach arc $arcs {
    lassign $arc pin timing
    if {![dict exists $timing timing_type] || ![dict exists $timing related_pin]} continue
    switch [dict get $timing timing_type] {
      rising_edge - falling_edge {
        set kind output
        set tables {cell_rise cell_fall}
      }
      setup_rising - setup_falling {
        set kind input
        set tables {rise_constraint fall_constraint}
      }
      default continue
    }
    set values {}
    foreach table $tables {
      if {[dict exists $timing $table]} {
        lappend values [expr {$scale * [table_value [dict get $timing $table] $templates $load]}]
      }
    }
    if {![llength $values]} {
      error "$pin: [dict get $timing timing_type] arc without tables"
    }
    set key [list $kind $pin [dict get $timing related_pin]]
    set worst [tcl::mathfunc::max {*}$values]
    if {![dict exists $figures $key] || $worst > [dict get $figures $key]} {
      dict set figures $key $worst
    }
  }
  return $figures
}

# Timing models: read back, every port, and each arc against the layout's own port timing at the SDC's output load
set channel [open $handoff/func_loads.sdc]
set constraints [read $channel]
close $channel
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $constraints -> output_load]} {
  fail "sdc: no set_load on all outputs"
  set output_load 0.0
}
set limit_ps 5.0
set limit_share 0.03
set clock_to_output {}
foreach corner {SS TT FF} {
  set file $handoff/minehead_iwf_$corner.lib
  if {[catch {read_liberty $file} message]} {
    fail "lib $corner: $message"
  } elseif {[set cell [get_lib_cells -quiet minehead_iwf_$corner/minehead_iwf]] eq ""} {
    fail "lib $corner: no cell minehead_iwf in library minehead_iwf_$corner"
  } else {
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
  }

  if {[catch {read_model_arcs $file $output_load} model]} {
    fail "lib $corner: $model"
    continue
  }
  set design {}
  if {[catch {open $handoff/port_timing_$corner.txt} channel]} {
    fail "timing $corner: $channel"
    continue
  }
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || [lindex $line 0] ni {input output} || ![string is double -strict [lindex $line 3]]} {
      fail "timing $corner: line not understood: $line"
      continue
    }
    dict set design [lrange $line 0 2] [lindex $line 3]
  }
  close $channel
  if {![dict size $model] || ![dict size $design]} {
    fail "timing $corner: [dict size $model] model arcs, [dict size $design] figures of the layout"
    continue
  }

  set compared {}
  set over 0
  set worst_key ""
  set worst 0.0
  dict for {key figure} $design {
    if {![dict exists $model $key]} {
      fail "timing $corner: no model arc for [join $key]"
      continue
    }
    set difference [expr {[dict get $model $key] - $figure}]
    dict set compared [lindex $key 1] 1
    if {$worst_key eq "" || abs($difference) > abs($worst)} {
      set worst $difference
      set worst_key $key
    }
    if {abs($difference) > max($limit_ps, $limit_share * abs($figure))} {
      incr over
      if {$over <= 10} {
        fail [format "timing %s: %s %s from %s, model %.1f ps, layout %.1f ps" $corner {*}$key [dict get $model $key] $figure]
      } else {
        incr ::failures
      }
    }
  }
  dict for {key figure} $model {
    if {![dict exists $design $key]} {
      fail "timing $corner: [join $key] has a model arc but no path in the layout"
    }
  }
  if {$over > 10} {
    puts "check: FAIL timing $corner: [expr {$over - 10}] more arcs off"
  }
  puts [format "check: timing %s %d ports, %d arcs compared, worst difference %+.2f ps at %s %s (%s), %d arcs off by more than %.0f ps or %.0f%%" \
    $corner [dict size $compared] [dict size $design] $worst {*}$worst_key $over $limit_ps [expr {100 * $limit_share}]]

  dict for {key figure} $model {
    if {[lindex $key 0] eq "output"} {
      dict set clock_to_output $corner [lrange $key 1 2] $figure
    }
  }
}

# Faster corners, shorter clock-to-output
if {[dict exists $clock_to_output SS]} {
  set worst_slow [tcl::mathfunc::max {*}[dict values [dict get $clock_to_output SS]]]
  foreach corner {TT FF} {
    if {![dict exists $clock_to_output $corner]} {
      fail "lib $corner: no clock-to-output arcs"
      continue
    }
    set slower 0
    dict for {key slow} [dict get $clock_to_output SS] {
      if {![dict exists $clock_to_output $corner $key]} {
        fail "lib $corner: [join $key] has no clock arc"
      } elseif {[dict get $clock_to_output $corner $key] >= $slow} {
        incr slower
      }
    }
    if {$slower} {
      fail "lib $corner: $slower outputs as slow as at SS or slower"
    }
    set worst [tcl::mathfunc::max {*}[dict values [dict get $clock_to_output $corner]]]
    puts [format "check: lib %s clock-to-output at %s fF up to %.1f ps, SS up to %.1f ps, over %d outputs" \
      $corner $output_load $worst $worst_slow [dict size [dict get $clock_to_output SS]]]
  }
} else {
  fail "lib SS: no clock-to-output arcs"
}

# Every view there and not empty, and the ones read nowhere above at least of their kind
proc head_of {file bytes} {
  set channel [open $file rb]
  set text [read $channel $bytes]
  close $channel
  return $text
}
foreach name {minehead_iwf.lef minehead_iwf_SS.lib minehead_iwf_TT.lib minehead_iwf_FF.lib minehead_iwf.v minehead_iwf.gds
              minehead_iwf.spef minehead_iwf_func.sdc minehead_iwf_shift.sdc minehead_iwf.pins.txt} {
  if {![file exists $handoff/$name]} {
    fail "view $name missing"
  } elseif {[file size $handoff/$name] == 0} {
    fail "view $name is empty"
  } else {
    puts "check: size $name [file size $handoff/$name] bytes"
  }
}
if {[file exists $handoff/minehead_iwf.gds] && [binary encode hex [head_of $handoff/minehead_iwf.gds 4]] ne "00060002"} {
  fail "gds: no GDSII header"
}
if {[file exists $handoff/minehead_iwf.spef] && ![regexp {^\*SPEF.*\n\*DESIGN "?minehead_iwf"?} [head_of $handoff/minehead_iwf.spef 4096]]} {
  fail "spef: no SPEF header for minehead_iwf"
}
if {[file exists $handoff/minehead_iwf.v] && ![regexp -line {^module minehead_iwf\M} [head_of $handoff/minehead_iwf.v 65536]]} {
  fail "netlist: no module minehead_iwf at its head"
}

# Both modes' constraints, each with its clocks
foreach {mode clocks} {func {clk_pkt clk_odu pclk} shift {scan_clk}} {
  set file $handoff/minehead_iwf_$mode.sdc
  if {![file exists $file]} continue
  set text [head_of $file [file size $file]]
  foreach clock $clocks {
    if {![regexp -line "^create_clock .*-name $clock\\M" $text]} {
      fail "sdc $mode: no clock $clock"
    }
  }
}

# Pin order: every signal port listed once
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[file exists $handoff/minehead_iwf.pins.txt]} {
  set listed {}
  foreach line [split [head_of $handoff/minehead_iwf.pins.txt [file size $handoff/minehead_iwf.pins.txt]] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 6 || [lindex $line 0] ni {west east north}} {
      fail "pin order: unreadable line '$line'"
      continue
    }
    dict incr listed [lindex $line 3]
  }
  set unlisted {}
  foreach port $signal_ports {
    if {![dict exists $listed $port]} {
      lappend unlisted $port
    }
  }
  set twice {}
  set foreign {}
  dict for {port count} $listed {
    if {$count > 1} {
      lappend twice $port
    }
    if {$port ni $signal_ports} {
      lappend foreign $port
    }
  }
  if {[llength $unlisted] || [llength $twice] || [llength $foreign]} {
    fail "pin order: [llength $unlisted] ports unlisted, [llength $twice] listed twice, [llength $foreign] not ports ([lrange [concat $unlisted $twice $foreign] 0 3])"
  }
  puts "check: pin order [dict size $listed] ports of [llength $signal_ports] signal ports"
}

puts "check: $failures failures"
exit [expr {$failures ? 1 : 0}]
