# Scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clock
# The clock muxes at the tree roots pass scan_clk, so all three trees carry it.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Test mode selects the scan clock at the muxes, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]

# The case for scan_en goes on the scan flops' SE pins, not on the port. From the port it would also
# hold the clock gates' SE pins at 1, and a timer then passes no rising edge through the kit's clock
# gate, so the registers behind the gates would go untimed. The port itself is timed into the gates
# like any other north-edge input.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get twice the derate of the cells.
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Tree roots
# Each tree starts at the clock mux behind its functional clock port and the port's buffer. A clock of its own on each mux output,
# generated from scan_clk without division, lets the paths between trees be named.
proc tree_root {port} {
  set net [get_nets $port]
  while 1 {
    set cell [lindex [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]] 0]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {![string match BUF* [get_property $cell ref_name]]} { return $output }
    set net [get_nets -of_objects $output]
  }
}
foreach {name port} {scan_clk_pkt clk_pkt scan_clk_odu clk_odu scan_clk_apb pclk} {
  create_generated_clock -name $name -source [get_ports scan_clk] -divide_by 1 [tree_root $port]
  set_clock_uncertainty -setup 100 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

# Ports
# The three trees arrive at different times, so each port counts from the mean arrival of the tree whose
# registers it meets. A port that meets no register keeps the scan clock's own edge.
proc port_tree {port} {
  if {[get_property $port direction] eq "input"} {
    set cells [get_cells -quiet -of_objects [get_fanout -from $port -endpoints_only -flat]]
    set clock_pins [get_pins -quiet -of_objects $cells -filter "is_clock"]
  } else {
    set clock_pins [get_fanin -to $port -startpoints_only -flat]
  }
  set votes {}
  foreach pin $clock_pins {
    if {[catch {get_property $pin clocks} clocks]} continue
    foreach clock $clocks {
      set name [get_name $clock]
      if {$name in {scan_clk_pkt scan_clk_odu scan_clk_apb}} { dict incr votes $name }
    }
  }
  if {![dict size $votes]} { return scan_clk }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

set resets {rst_pkt_n rst_odu_n presetn}
foreach clock {scan_clk scan_clk_pkt scan_clk_odu scan_clk_apb} {
  set tree_time($clock) [at_mean_arrival $clock]
  set tree_inputs($clock) {}
  set tree_outputs($clock) {}
}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] in [concat $resets scan_mode]} continue
  lappend tree_inputs([port_tree $port]) $port
}
foreach port [all_outputs] {
  lappend tree_outputs([port_tree $port]) $port
}
foreach clock {scan_clk scan_clk_pkt scan_clk_odu scan_clk_apb} {
  if {[llength $tree_inputs($clock)]} {
    set_input_delay {*}$tree_time($clock) -max 4000 $tree_inputs($clock)
    set_input_delay {*}$tree_time($clock) -min 0 $tree_inputs($clock)
  }
  if {[llength $tree_outputs($clock)]} {
    set_output_delay {*}$tree_time($clock) -max 4000 $tree_outputs($clock)
    set_output_delay {*}$tree_time($clock) -min 0 $tree_outputs($clock)
  }
}

# Scan mode is held by case analysis, but keeps the north edge's budget.
set_input_delay {*}$tree_time(scan_clk) -max 4000 [get_ports scan_mode]
set_input_delay {*}$tree_time(scan_clk) -min 0 [get_ports scan_mode]

# Asynchronous resets
# Each reset pin reaches only two-flop synchronizers, whose state shift mode does not use, so it is
# bounded by one packet clock period, as in functional mode, and has no hold check.
set reset_inputs [get_ports $resets]
set_max_delay -ignore_clock_latency -from $reset_inputs 941
set_false_path -hold -from $reset_inputs

# Functional paths between trees
# With scan_en high every scan flop loads its scan input, and no chain leaves its tree, so a path from one
# tree to another carries nothing in shift mode.
set_false_path -from [get_clocks scan_clk_pkt] -to [get_clocks {scan_clk_odu scan_clk_apb}]
set_false_path -from [get_clocks scan_clk_odu] -to [get_clocks scan_clk_pkt]
set_false_path -from [get_clocks scan_clk_apb] -to [get_clocks scan_clk_pkt]
