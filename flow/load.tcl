# Kit views, the design and its constraints, as every stage reads them

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64}
set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Corners: the slow one alone, or with the fast one where hold is repaired (CORNERS). LVT comes first
# in each, since the first library sets the units.
set libs $platform/lib/NLDM
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$scope $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scope $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$scope $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scope $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty {*}$scope $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro $macro_masters {
    read_liberty {*}$scope $libs/$macro.lib
  }
}

# Hooks: commands of the router in use that other routers lack, kept with the tools. A stage that
# calls one runs without it only where no hook folder is given.
proc hook {name} {
  if {![info exists ::env(HOOK_DIR)]} {
    puts "hook: no hook folder, $name left out"
    return
  }
  set file $::env(HOOK_DIR)/$name.tcl
  if {![file exists $file]} {
    error "hook: $file is missing"
  }
  uplevel #0 [list source $file]
}

# Design: the netlist before the floorplan, the last stage's DEF after it
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_verilog $results/synth.v
  link_design minehead_iwf
} else {
  read_def $results/$::env(STAGE_INPUT)
}

# Layout stages leave scan_en open in the SDC, so that repairs see the shift paths too; checks hold it. Once the trees
# stand, the port budgets count from their mean arrival and the clocks are propagated.
if {![info exists ::scan_enable_free]} {
  set ::scan_enable_free 1
}
set ::clock_tree_built [info exists ::env(CLOCK_TREE_BUILT)]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid and drop checks.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells that repairs may not choose
# Scan flops come only from the swap, and latches, asynchronous flops and extra clock gates have no place here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Port buffers
# Repairs would take out a port's own buffer where it gains them nothing, and every port must keep one.
if {$::env(STAGE_INPUT) ne "netlist"} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_clk_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
  }
}

# Supplies of every cell, also of those that later stages add
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Signals on M2 to M7 (M1 holds the cell pins), M8 and M9 only for power
if {$::env(STAGE_INPUT) ne "netlist"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Parasitics of the routed wires for the timer, through a SPEF that each corner reads
proc read_routed_parasitics {name} {
  global platform results corners
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $results/$name.spef
    } else {
      read_spef $results/$name.spef
    }
  }
}
