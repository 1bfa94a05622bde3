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
# 64.152 x 78.84 um core (1,188 sites by 292 rows), sized from the scan
# netlist and its taps at 58 %.
export DIE_AREA       = 0 0 65.232 81.000
export CORE_AREA      = 0.540 1.080 64.692 79.920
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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/tsb_lane/scan.tcl
export PLACE_DENSITY = 0.66
