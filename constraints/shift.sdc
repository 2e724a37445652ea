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
set_case_analysis 1 [get_ports scan_en]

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
# Each tree starts at the clock mux behind its functional clock port. A clock of its own on each mux output,
# generated from scan_clk without division, lets the paths between trees be named.
proc tree_root {port} {
  set mux [get_cells -of_objects [get_pins -of_objects [get_nets $port] -filter "direction == input"]]
  get_pins -of_objects $mux -filter "direction == output"
}
foreach {name port} {scan_clk_pkt clk_pkt scan_clk_odu clk_odu scan_clk_apb pclk} {
  create_generated_clock -name $name -source [get_ports scan_clk] -divide_by 1 [tree_root $port]
  set_clock_uncertainty -setup 100 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

# Every port against the scan clock
set scan_time [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_time -max 4000 $inputs
set_input_delay {*}$scan_time -min 0 $inputs
set_output_delay {*}$scan_time -max 4000 [all_outputs]
set_output_delay {*}$scan_time -min 0 [all_outputs]

# Functional paths between trees
# With scan_en high every scan flop loads its scan input, and no chain leaves its tree, so a path from one
# tree to another carries nothing in shift mode.
set_false_path -from [get_clocks scan_clk_pkt] -to [get_clocks {scan_clk_odu scan_clk_apb}]
set_false_path -from [get_clocks scan_clk_odu] -to [get_clocks scan_clk_pkt]
set_false_path -from [get_clocks scan_clk_apb] -to [get_clocks scan_clk_pkt]
