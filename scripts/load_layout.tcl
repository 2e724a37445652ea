# A routed layout in one corner and one mode, with propagated clocks, for the project's own reports
# Environment: REPORT_DEF, REPORT_CORNER (SS, TT or FF), REPORT_MODE (func or shift), REPORT_SPEF and REPORT_SDC
# (both optional)

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# One corner a session, LVT first since the first library sets the units
set process $::env(REPORT_CORNER)
set libs $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  read_liberty $libs/$macro.lib
}

read_def $::env(REPORT_DEF)

# Mode, with the port budgets taken from the built trees
set ::clock_tree_built 1
if {[info exists ::env(REPORT_SDC)]} {
  read_sdc $::env(REPORT_SDC)
} else {
  read_sdc constraints/$::env(REPORT_MODE).sdc
}
set_propagated_clock [all_clocks]

# Parasitics from the flow's extraction, extracted here, or estimated for a layout not yet routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
