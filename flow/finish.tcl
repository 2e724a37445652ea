# Fillers in every row gap, the routing checks, and the final DEF and netlist

source $::env(FLOW_DIR)/load.tcl

# Decaps first and plain fillers in what is left, of each threshold flavour since the rows mix all
# three. The decaps' M1 keeps clear of the routes, which the check below confirms.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# ASAP7's technology LEF has no antenna rules, so a violation here is a fault of the flow.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  error "finish: $antenna_violations antenna violations"
}
detailed_route -check_only -output_drc $results/6_final_drc.rpt
if {[file size $results/6_final_drc.rpt] > 0} {
  error "finish: routing rule violations in $results/6_final_drc.rpt"
}
hook final_wiring

write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
