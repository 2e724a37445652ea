# Opens, dead ends and rings by metal alone; a fault stops the final stage
set faults [check_wiring]
if {$faults > 0} {
  error "finish: check_wiring found $faults wiring faults"
}
