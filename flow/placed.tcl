# AFTER GLOBAL PLACEMENT
source $::env(SCAN_STITCH_TCL)
source $::env(PROJECT_DIR)/flow/spares.tcl
if {[info exists ::env(LINK_CLOCK_TCL)]} {
  source $::env(LINK_CLOCK_TCL)
}
source $::env(PROJECT_DIR)/flow/flop_flavour.tcl
restore_flop_flavour "global placement"

# Supplies of the new cells
global_connect
