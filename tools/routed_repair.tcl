# ROUTED REPAIR
# Hold, setup and limits on the extracted routes, routed again after each
# round, so that the last misses are mended on the routed layout.
# The routing step sets no barred cells of its own, so the repair here gets
# the kit's and the level's list again.
set_dont_use $::env(DONT_USE_CELLS)

proc routed_repair {} {
  repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin 0
}
routed_repair

# A flop that the repair moved off LVT is put back, and the repair runs once
# more on the flops as they stay.
source $::env(PROJECT_DIR)/flow/flop_flavour.tcl
if {[restore_flop_flavour "routed repair"] > 0} {
  routed_repair
  if {[restore_flop_flavour "second routed repair"] > 0} {
    utl::error FLW 954 "the routed repair keeps moving flops off LVT"
  }
}
