# AFTER GLOBAL PLACEMENT
source $::env(SCAN_STITCH_TCL)
source $::env(PROJECT_DIR)/flow/spares.tcl

# Supplies of the new cells
global_connect
