# ROUTED REPAIR
# Hold, setup and limits on the extracted routes, routed again after each
# round, so that the last misses are mended on the routed layout.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin 0
