# Worst hold between registers at one corner against the slew at the functional clock pins
# REPORT_SDC must be the functional SDC without its set_driving_cell line, which would override the slew.

source scripts/load_layout.tcl

set registers [all_registers]
set clock_ports [get_ports {clk_pkt clk_odu pclk}]

foreach slew {0 20 40 60} {
  set_input_transition $slew $clock_ports
  set path [lindex [find_timing_paths -path_delay min -from $registers -to $registers -sort_by_slack -group_path_count 1] 0]
  set pin [lindex [get_pins -of_objects [get_nets clk_pkt] -filter "direction == input"] 0]
  puts [format "slew %2d ps at the clock pins (%.1f ps read at %s): hold %.2f ps at %s" $slew \
    [get_property $pin slew_max] [get_full_name $pin] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
