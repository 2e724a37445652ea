# Layout picture for the integration notes: IMAGE_DEF in, IMAGE_PNG out

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Every net's wires hidden, the M8 and M9 straps and the rails with them, so the placed cells show.
# Display options and labels take effect only in the GUI, so the script runs with -gui -exit.
foreach type {Signal Power Ground Clock Reset {Tie off} Scan Analog} {
  lappend display -display_option [list Nets/$type false]
}
lappend display -display_option {{Instances/Physical/Fill cell} false}
lappend display -display_option {Instances/Physical/Welltap false}
lappend display -display_option {Misc/Instances/Names false}

# Cells vanish below about one pixel a row, so 0.2 um a pixel is the coarsest that shows the band.
set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
set text_size [expr {round(3.6 / $resolution)}]
set small_text [expr {round(2.5 / $resolution)}]

proc box_microns {box} {
  lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] { expr {$value / double($::dbu)} }
}

# Macro roles, from the instance names of the buffer manager, playout and egress
set groups {payload {} window {} fifo {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [box_microns [$inst getBBox]]
  lassign $box west east south north
  set middle [list [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]]
  if {[regexp {g_payload\\?\[(\d+)\\?\]} $name -> index]} {
    add_label -position $middle -anchor center -color black -size $text_size P$index
    dict lappend groups payload $box
  } elseif {[regexp {g_window\\?\[(\d+)\\?\]} $name -> index]} {
    add_label -position $middle -anchor center -color black -size $text_size W$index
    dict lappend groups window $box
  } elseif {[string match *u_context* $name]} {
    add_label -position $middle -anchor center -color black -size $text_size context
  } elseif {[string match *u_fifo_* $name]} {
    dict lappend groups fifo $box
  }
}

# Pockets: gaps of 4 to 20 um between neighbouring macros of a group. The wider gap between the two
# payload pairs holds the window column.
dict for {group boxes} $groups {
  set boxes [lsort -real -index 0 $boxes]
  foreach west_box [lrange $boxes 0 end-1] east_box [lrange $boxes 1 end] {
    set gap_west [lindex $west_box 1]
    set gap_east [lindex $east_box 0]
    if {$gap_east - $gap_west < 4 || $gap_east - $gap_west > 20} continue
    set south [expr {min([lindex $west_box 2], [lindex $east_box 2])}]
    set north [expr {max([lindex $west_box 3], [lindex $east_box 3])}]
    add_label -position [list [expr {($gap_west + $gap_east) / 2}] [expr {($south + $north) / 2}]] -anchor center \
      -color white -size $small_text pocket
  }
}

# FIFO pair: one label above both macros
set fifo [dict get $groups fifo]
set fifo_west [tcl::mathfunc::min {*}[lmap box $fifo { lindex $box 0 }]]
set fifo_east [tcl::mathfunc::max {*}[lmap box $fifo { lindex $box 1 }]]
set fifo_top [tcl::mathfunc::max {*}[lmap box $fifo { lindex $box 3 }]]
add_label -position [list [expr {($fifo_west + $fifo_east) / 2}] [expr {$fifo_top + 2}]] -anchor {bottom center} \
  -color white -size $text_size FIFO

# Logic band and pin edges
lassign [box_microns [$block getDieArea]] - width - height
set row_top [tcl::mathfunc::max {*}[lmap box [dict get $groups payload] { lindex $box 3 }]]
add_label -position [list [expr {$width / 2}] [expr {($row_top + $height) / 2}]] -anchor center -color white \
  -size $text_size "logic band"
add_label -position [list 2 [expr {$height / 2}]] -anchor {left center} -color white -size $text_size "packet (west)"
add_label -position [list [expr {$width - 2}] [expr {$height - 12}]] -anchor {right center} -color white \
  -size $text_size "ODU (east)"

set north_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    lassign [box_microns [$bpin getBBox]] west - south
    if {$south >= $height - 1} { lappend north_pins $west }
  }
}
set north_middle [expr {([tcl::mathfunc::min {*}$north_pins] + [tcl::mathfunc::max {*}$north_pins]) / 2}]
add_label -position [list $north_middle [expr {$height - 3}]] -anchor {top center} -color white -size $text_size \
  "APB and scan (north)"

save_image -resolution $resolution -area [list 0 0 $width $height] {*}$display [file normalize $::env(IMAGE_PNG)]
