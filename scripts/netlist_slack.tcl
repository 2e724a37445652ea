# Worst setup slack of a synthesized netlist at SS, with ideal clocks and no wires, at the data inputs of
# the registers whose names match each pattern, and over the whole netlist. It compares netlists before
# layout, such as the frozen RTL's and a patched copy's; it is no timing sign-off.
#
# Run with OpenSTA: NETLIST=<synth.v> SDC=constraints/func.sdc PATTERNS="<pattern> ..." sta -exit scripts/netlist_slack.tcl

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                   OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    read_liberty $libs/asap7sc7p5t_$group
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $libs/$macro.lib
}
read_verilog $::env(NETLIST)
link_design minehead_iwf
read_sdc $::env(SDC)

set status 0
foreach pattern $::env(PATTERNS) {
  set registers [get_cells -hierarchical $pattern]
  set pins {}
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  set paths {}
  if {[llength $pins] > 0} {
    set paths [find_timing_paths -to $pins -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    puts "FAIL  $pattern: no timed register input"
    set status 1
    continue
  }
  puts [format "%-28s %3d registers, worst setup slack %7.1f ps" $pattern [llength $registers] \
          [get_property [lindex $paths 0] slack]]
}
puts [format "%-28s worst setup slack %7.1f ps" "whole netlist" [worst_slack -max]]
exit $status
