#!/usr/bin/env tclsh
# The egress output valid register left without reset, in a copy of the RTL

set target build/faults/reset_dropped/rtl
file delete -force $target
file mkdir $target
foreach source [glob rtl/*.sv] {
  file copy $source $target
}

set path $target/egress_read.sv
set handle [open $path]
set text [read $handle]
close $handle

set reset "    if (fifo_reset) begin\n      out_valid <= 1'b0;\n      skid_count <= 2'd0;\n"
if {[string first $reset $text] < 0} {
  puts stderr "reset_dropped: no reset of out_valid in rtl/egress_read.sv"
  exit 1
}
set text [string map [list $reset "    if (fifo_reset) begin\n      skid_count <= 2'd0;\n"] $text]

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "reset_dropped: out_valid has no reset in $path"
