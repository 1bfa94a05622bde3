export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/kit.mk

export DESIGN_NAME     = tsb
export DESIGN_NICKNAME = tsb
export PLATFORM        = asap7

# LIBRARIES AND CORNERS
# The lanes enter as a hardened block with the views of their own flow.
export LANE_VIEWS    ?= $(PROJECT_DIR)/build/tsb_lane/views
export ASAP7_USE_VT   = $(VT_FLAVOURS)
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(LANE_VIEWS)/tsb_lane_slow.lib
export FAST_LIB_FILES = $(FAST_CELL_LIBS) $(SRAM_LIBS) $(LANE_VIEWS)/tsb_lane_fast.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_VIEWS)/tsb_lane.lef
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SDC_FILE            = $(PROJECT_DIR)/constraints/tsb.flow.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/tsb/synth/tsb.v

# FLOORPLAN
# 290.52 x 144.45 um core (5,380 sites by 535 rows), sized from the top's
# scan netlist, taps and SRAMs at 52 % with the four lanes left out. The
# south margin is zero, since the lanes lie flush with the die's edge.
export DIE_AREA       = 0 0 291.600 145.530
export CORE_AREA      = 0.540 0 291.060 144.450
# Macros and pins are placed by script in the floorplan step, which the
# stock flow takes as a footprint. Its own pin placer then leaves the pins,
# and its macro placer finds no macro left to place.
export FOOTPRINT_TCL  = $(PROJECT_DIR)/flow/tsb/floorplan.tcl
export TAPCELL_TCL    = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL        = $(PROJECT_DIR)/flow/tsb/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/tsb/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/tsb/link_ports.tcl
export PLACE_DENSITY = 0.60
