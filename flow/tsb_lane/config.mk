export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/kit.mk

export DESIGN_NAME     = tsb_lane
export DESIGN_NICKNAME = tsb_lane
export PLATFORM        = asap7

# LIBRARIES AND CORNERS
export ASAP7_USE_VT   = $(VT_FLAVOURS)
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIBS)
export FAST_LIB_FILES = $(FAST_CELL_LIBS)

# SYNTHESIS
# The netlist and its constraints come from the project's own synthesis.
export SDC_FILE            = $(PROJECT_DIR)/constraints/tsb_lane.flow.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/tsb_lane/synth/tsb_lane.v

# FLOORPLAN
# The core keeps the width of the capture row, 64.152 um (1,188 sites),
# and takes as many rows as 58 % needs. With DESKEW_DEPTH = 40 the scan
# netlist and its taps come to 3,068 um2 at the floorplan, which needs
# 5,290 um2, or 82.46 um: 306 rows (82.62 um), for 57.9 %.
export DIE_AREA       = 0 0 65.232 84.780
export CORE_AREA      = 0.540 1.080 64.692 83.700
# Pins are placed by script in the floorplan step, which the stock flow
# takes as a footprint and so leaves them where they are.
export FOOTPRINT_TCL  = $(PROJECT_DIR)/flow/tsb_lane/pins.tcl
export TAPCELL_TCL    = $(PROJECT_DIR)/flow/tapcell.tcl
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/tsb_lane/capture.tcl
export PDN_TCL        = $(PROJECT_DIR)/flow/tsb_lane/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5

# PLACEMENT
# Global placement sees no scan wires: the chains are stitched by place
# after it, and the spare groups are laid on their grid.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/placed.tcl
export SCAN_STITCH_TCL = $(PROJECT_DIR)/flow/tsb_lane/scan.tcl
export SPARE_GROUPS = 48
export SPARE_REACH_UM = 16
export SCAN_LEAF_CHANGE_UM = 4
export SCAN_CHAIN_TOLERANCE = 20
export PLACE_DENSITY = 0.66

# CLOCK TREES
# The core tree spreads from the north pin over the whole lane. Its 40 ps
# share of the core skew window is held to 30 ps in the tree, the rest is
# left to routing. The rx_clk tree takes the elastic buffer and the
# synchronizers. The capture flops get their own branch after the tree.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/tsb_lane/clock_tree.tcl
export CTS_ARGS               = -max_skew 30 -buf_list {$(CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export CLOCK_FINISH_TCL       = $(PROJECT_DIR)/flow/tsb_lane/capture_clock.tcl
export LAYOUT_SDC             = $(SDC_FILE)

# REPAIR
# Hold is repaired before routing with room for the routes to come, and
# again on the extracted routes, whose timer read within 0.5 ps of the
# sign-off in release 1.2.
export HOLD_SLACK_MARGIN  = 10
export ROUTED_HOLD_MARGIN = 7

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_estimates.tcl
