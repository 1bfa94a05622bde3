# One corner a session, as for the lane, so that each view takes its own
# corner's clock-to-output.
foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $env(VIEW_DB)

# The port budgets count from the mean core_clk arrival over the routed
# tree, so the wires are read before the constraints.
read_spef $env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The chip's tree ends at the block's clock pins. The model starts there
# and carries the trunk and the lanes' trees as clock tree paths.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tsb_$env(VIEW_CORNER) \
  $env(VIEW_DIR)/tsb_$env(VIEW_CORNER).lib
if {$env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_DIR)/tsb.lef
}
