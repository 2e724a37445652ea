# The router's own repair on extracted parasitics: it routes and extracts again after each round and
# undoes a round that makes timing worse. The ECO stage calls it only where setup or hold still fail
# after its own incremental round.
repair_routed_timing -rounds 3 -hold_margin $::hook_hold_margin \
  -extract_args [list -ext_model_file $::hook_extraction_rules]
