source $::env(PROJECT_DIR)/flow/flop_flavour.tcl
restore_flop_flavour "repair on global routes"

# The global-route estimates of every corner are kept for the stage's
# timing report, which reads them one corner at a time.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
