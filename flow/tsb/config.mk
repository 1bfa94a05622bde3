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
# The width is set by the longer of the SRAM row (six pairs of 41.44 um,
# the record pair of 24.72 um and 2.16 um between pairs: 286.3 um) and the
# lane row (four lanes of 65.232 um and three channels of 8.208 um:
# 285.6 um), with about 2 um to spare at each end: 290.52 um (5,380 sites).
# The height gives the top's own scan netlist, taps and SRAMs 52 % of what
# the lanes leave. They come to 10,832 um2 at the floorplan, and with four
# lanes of 65.232 x 84.78 um (22,122 um2) the core needs 42,952 um2, or
# 147.85 um: 548 rows (147.96 um), for 51.9 %. The lanes lie flush with
# the die's south edge, but the rows start one row up: a row edge on the die
# edge puts half of its supply rail, and the straps' ends, outside the die.
export DIE_AREA       = 0 0 291.600 149.040
export CORE_AREA      = 0.540 0.270 291.060 148.230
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
# Global placement sees no scan wires: the chains are stitched by place
# after it, and the spare groups are laid on their grid.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/placed.tcl
export SCAN_STITCH_TCL = $(PROJECT_DIR)/flow/tsb/scan.tcl
export SPARE_GROUPS = 36
export SPARE_REACH_UM = 40
export LINK_CLOCK_TCL = $(PROJECT_DIR)/flow/tsb/link_clocks.tcl
# The lines' port buffers are BUFx3 SLVT. The clock pin carries the lane's
# two capture buffers and its tree root, and a BUFx3 there left 86 ps of
# slew at them at SS, over the 80 ps clock-path limit, so the clock takes
# the next size that meets it in the same flavour.
export LINK_CLOCK_CELL = BUFx5_ASAP7_75t_SL
export SCAN_LEAF_CHANGE_UM = 4
export SCAN_CHAIN_TOLERANCE = 20
export PLACE_DENSITY = 0.60

# CLOCK TREES
# One tree from the north pin reaches the four lane clock pins and the
# top's own flops, and balances them against the tree inside the lane as
# its view gives it. The SRAMs join the register tree after it is built.
# Only core_clk gets a tree. Each rx_clk port has one buffer, set beside
# its lines' port buffers after global placement (link_clocks.tcl), which
# the lane's own tree follows.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/tsb/clock_tree.tcl
export CTS_ARGS               = -clk_nets core_clk -max_skew 20 -buf_list {$(CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export CLOCK_BALANCE_TCL      = $(PROJECT_DIR)/flow/tsb/lane_pins.tcl
export LANE_PIN_CELLS         = $(CLOCK_BUFFERS)
export CLOCK_FINISH_TCL       = $(PROJECT_DIR)/flow/tsb/sram_clocks.tcl
export LAYOUT_SDC             = $(SDC_FILE)

# REPAIR
# Every SRAM input needs 50 ps of hold at every corner, and gets it from
# repair against the SRAM's view, 10% derated. The smallest hold cell is
# barred at this level (LEVEL_DONT_USE_tsb in flow/kit.mk). With LVT flops the SRAM inputs lose about 7 ps of clock-to-Q at FF,
# so hold is repaired to 5 ps before routing and again on the extracted
# routes, where the flow read the top's hold 2.4 ps worse than the sign-off.
export HOLD_SLACK_MARGIN  = 5
export ROUTED_HOLD_MARGIN = 5

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/tsb/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_estimates.tcl

# FINISH
# The lane's GDS joins the top's in the merge.
export ADDITIONAL_GDS = $(LANE_GDS)
