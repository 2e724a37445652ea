# The router's own repair on extracted parasitics: it routes and extracts again after each round and
# undoes a round that makes timing worse.
repair_routed_timing -rounds 3 -setup_margin $::hook_setup_margin -hold_margin $::hook_hold_margin \
  -extract_args [list -ext_model_file $::hook_extraction_rules]
