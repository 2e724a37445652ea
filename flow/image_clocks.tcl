# Clock tree picture for the integration notes: IMAGE_DEF in, IMAGE_PNG out

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)
source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Names as select patterns: select matches globs, and the database keeps the escapes of bus brackets.
proc pattern {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} [string map {\\ {}} $name]
}

# Nets and cells from the given nets down through buffers and clock gates, to the registers and macros
proc tree_objects {start_nets} {
  set queue $start_nets
  set nets {}
  set cells {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![clock_pass_cell [$iterm getInst]]} continue
      dict set cells [[$iterm getInst] getName] 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  list [dict keys $nets] [dict keys $cells]
}

proc highlight {nets cells group} {
  set count 0
  foreach name $nets {
    incr count [select -type Net -name [pattern $name] -highlight $group]
  }
  foreach name $cells {
    incr count [select -type Inst -name [pattern $name] -highlight $group]
  }
  if {$count != [llength $nets] + [llength $cells]} {
    error "image: $count of [llength $nets] nets and [llength $cells] cells highlighted"
  }
}

# Highlight groups and colours: magenta, cyan, yellow and green. Highlights show only in the GUI, so
# the script runs with -gui -exit.
set colours {clk_pkt {3 #ff00ff} clk_odu {2 #00ffff} pclk {1 #ffff00} scan_clk {0 #00ff00}}

set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
set text_size [expr {round(3.6 / $resolution)}]

# Functional trees: the clock pin, its buffer and the root mux, then the tree below the mux
foreach port {clk_pkt clk_odu pclk} {
  set group [lindex [dict get $colours $port] 0]
  lassign [clock_input_nets $port] input_nets root_net
  lassign [tree_objects [concat $input_nets [list $root_net]]] nets cells
  lappend cells [[[net_driver $root_net] getInst] getName]
  highlight $nets $cells $group
  puts "image: $port [llength $nets] nets, [llength $cells] cells"
}

# Scan clock: from its pin through the pin buffer to the three root muxes
lassign [tree_objects [list [[$block findBTerm scan_clk] getNet]]] nets cells
highlight $nets $cells [lindex [dict get $colours scan_clk] 0]
puts "image: scan_clk [llength $nets] nets, [llength $cells] cells"

# Legend in a strip above the die
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set strip 8
set slot 0
dict for {port entry} $colours {
  add_label -position [list [expr {2 + 24 * $slot}] [expr {$height + 1}]] -anchor {bottom left} -color [lindex $entry 1] \
    -size $text_size $port
  incr slot
}

# Wires of every net hidden except the highlighted ones, and only registers, clock cells and macros shown
foreach type {Signal Power Ground Clock Reset {Tie off} Scan Analog} {
  lappend display -display_option [list Nets/$type false]
}
foreach control {{Instances/Physical/Fill cell} Instances/Physical/Welltap {Instances/Physical/Tie high/low}
    Instances/StdCells/Combinational {Instances/StdCells/Buffers/Inverters/Timing opt.}
    Instances/StdCells/Buffers/Inverters/Netlist Misc/Instances/Names} {
  lappend display -display_option [list $control false]
}

save_image -resolution $resolution -area [list 0 0 $width [expr {$height + $strip}]] {*}$display [file normalize $::env(IMAGE_PNG)]
