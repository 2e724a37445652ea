# Power grid: cell rails, M8 and M9 straps, with via stacks down to the rails and to the SRAMs' M4 pins

source $::env(FLOW_DIR)/load.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M8 runs along the rails. A strap over a rail leaves that rail without a stack to M9, since a stack
# can't pass a strap of the other net and the tool doesn't join a rail to a parallel strap of its own.
# So each M8 strap lies midway between two rails, and at 0.1 um its edge stays 0.045 um from the stacks'
# M8 pads. Straps of one net are 42 rows apart, with the other net's 21 rows further on.
set row_height 0.27
set m8_width 0.1
set m8_pitch [expr {42 * $row_height}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset [expr {$row_height / 2}]

# M9 repeats every 7.2 um, so each net has a whole strap over every SRAM, the 8.36 um wide ones included.
add_pdn_stripe -grid core -layer M9 -width 0.8 -pitch 7.2 -offset 1.8

# Stacks two cuts wide keep most M3 to M7 tracks under the straps free for signals. The cut pitch
# keeps the V6 and V8 cuts of the stacks as far apart as the rules want.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 pins join the M9 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 1.08
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen -failed_via_report $results/2_3_power_vias.txt

write_def $results/2_3_power.def
