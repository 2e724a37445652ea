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

# Slow corner, LVT first since the first library sets the units
set libs $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  read_liberty $libs/$macro.lib
}

# Design: the netlist before the floorplan, the last stage's DEF after it
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_verilog $results/synth.v
  link_design minehead_iwf
} else {
  read_def $results/$::env(STAGE_INPUT)
}

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid and drop checks.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells that repairs may not choose
# Scan flops come only from the swap, and latches, asynchronous flops and extra clock gates have no place here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Supplies of every cell, also of those that later stages add
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Signals on M2 to M7 (M1 holds the cell pins), M8 and M9 only for power
if {$::env(STAGE_INPUT) ne "netlist"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
