# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output. The constraints have no driving cell on the clock
# ports, which would otherwise count into every arc.
foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $env(VIEW_DB)
read_sdc $env(VIEW_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tsb_lane_$env(VIEW_CORNER) \
  $env(VIEW_DIR)/tsb_lane_$env(VIEW_CORNER).lib
if {$env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_DIR)/tsb_lane.lef
}
