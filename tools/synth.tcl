# Synthesis of the block at the slow corner; run by tools.mk with the file list and outputs in env

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

# Libraries: LVT first, since the first file sets the units, then RVT, then the SRAM views
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  lappend cell_libs \
    $libs/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $libs/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libs
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $libs/$macro.lib
}

# Cells left out
# Plain flops are limited to DFFHQN, which has a scan twin (SDFH) for the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_thread_count $::env(SYNTH_THREADS)

# Sources
set parameters {}
foreach parameter $::env(RTL_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top minehead_iwf {*}$parameters {*}$::env(RTL_FILES)

# Registers stay as written, with the same polarity, so that checks against the RTL pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_REPORT)
write_netlist $::env(SYNTH_NETLIST)
