# First placement, scan chains by location, and buffers at the ports

source $::env(FLOW_DIR)/load.tcl

# A quick placement only gives the flops places to order the chains by.
global_placement -density 0.5 -skip_routability

source $::env(FLOW_DIR)/scan_stitch.tcl

# Ports under case analysis get their buffer by hand, since buffer_ports passes them over.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name ${port}_buffer
  }
}

global_connect
write_def $results/3_1_scan.def
