# LEVEL CLOCK WORK
source $::env(CLOCK_FINISH_TCL)

# BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# LEVEL CLOCK BALANCE
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  estimate_parasitics -placement
  source $::env(CLOCK_BALANCE_TCL)
}

# SCAN ORDER
source $::env(PROJECT_DIR)/flow/scan_reorder.tcl
reorder_chains $::env(REPORTS_DIR)/scan_order.rpt
estimate_parasitics -placement

# REPAIR
source $::env(PROJECT_DIR)/flow/flop_flavour.tcl
restore_flop_flavour "placement"
repair_timing_helper
restore_flop_flavour "repair after the tree"
detailed_placement
check_placement -verbose

# The estimates of every corner are kept for the stage's timing report.
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/4_cts.spef
