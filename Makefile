include flow/kit.mk
include tools/tools.mk

THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

design_files = $(if $(wildcard designs/$(1).json),$(shell python3 flow/design_files.py designs/$(1).json),$(error designs/$(1).json is missing))

LAYOUT_COMMON = flow/kit.mk flow/tapcell.tcl flow/scan_swap.tcl flow/scan_chains.tcl

# LANE SETTINGS
LANE_DIR       ?= build/tsb_lane
LANE_FILES     ?= $(call design_files,tsb_lane)
LANE_SDC       ?= constraints/tsb_lane.flow.sdc
LANE_VIEWS_SDC ?= constraints/tsb_lane.views.sdc
LANE_NETLIST    = $(LANE_DIR)/synth/tsb_lane.v
LANE_RESULTS    = $(call layout_results,tsb_lane,$(LANE_DIR))
LANE_LOGS       = $(subst /results/,/logs/,$(LANE_RESULTS))
LANE_LAYOUT     = $(LAYOUT_COMMON) $(wildcard flow/tsb_lane/*)
LANE_VIEWS      = $(LANE_DIR)/views

# TOP SETTINGS
TOP_DIR      ?= build/tsb
TOP_FILES    ?= $(call design_files,tsb)
TOP_SDC      ?= constraints/tsb.flow.sdc
TOP_NETLIST   = $(TOP_DIR)/synth/tsb.v
TOP_RESULTS   = $(call layout_results,tsb,$(TOP_DIR))
TOP_LOGS      = $(subst /results/,/logs/,$(TOP_RESULTS))
TOP_LAYOUT    = $(LAYOUT_COMMON) $(wildcard flow/tsb/*)
TOP_LIBS      = $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(abspath $(LANE_VIEWS))/tsb_lane_slow.lib

.PHONY: synth-lane place-lane ci-lane equivalence-lane synth-top place-top check-floorplan images

# SYNTHESIS
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

$(LANE_NETLIST): $(LANE_FILES) $(LANE_SDC) tools/synth.tcl flow/kit.mk
	@echo "synthesis: tsb_lane"
	@mkdir -p $(@D)
	@$(call synthesize,tsb_lane,$(LANE_FILES),$(LANE_SDC),,,$(@D))

# The lanes stay black boxes, so the top's own logic is built alone.
$(TOP_NETLIST): $(TOP_FILES) $(TOP_SDC) tools/synth.tcl flow/kit.mk
	@echo "synthesis: tsb"
	@mkdir -p $(@D)
	@$(call synthesize,tsb,$(TOP_FILES),$(TOP_SDC),tsb_lane $(SRAM_MACROS),$(SRAM_LIBS),$(@D))

# LAYOUT
# The stock flow starts from the netlist of synthesis, so a new netlist or
# layout setting starts it afresh. Placement goes on from the stored global
# placement.
place-lane: $(LANE_RESULTS)/3_place.odb
place-top: $(TOP_RESULTS)/3_place.odb

# $(call start_layout,design,work folder,netlist,sdc)
start_layout = rm -rf $(addprefix $(2)/,results logs reports objects) && \
  mkdir -p $(call layout_results,$(1),$(2)) && \
  cp $(3) $(call layout_results,$(1),$(2))/1_2_yosys.v && \
  echo "source $(abspath $(4))" > $(call layout_results,$(1),$(2))/1_2_yosys.sdc

# $(call timing_report,results,stage,libraries,work folder)
timing_report = mkdir -p $(4)/timing && TIMING_LIBS="$(3)" TIMING_DB=$(1)/$(2).odb \
  TIMING_SDC=$(1)/1_2_yosys.sdc $(layout_shell) flow/report_timing.tcl > $(4)/timing/$(2).rpt 2>&1

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_NETLIST) $(LANE_SDC) $(LANE_LAYOUT)
	@echo "layout: tsb_lane to global placement, log in $(LANE_DIR)/flow.log"
	@$(call start_layout,tsb_lane,$(LANE_DIR),$(LANE_NETLIST),$(LANE_SDC))
	@$(call layout_flow,tsb_lane,$(LANE_DIR),$(LANE_SDC)) $(abspath $@) > $(LANE_DIR)/flow.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/flow.log; exit 1; }

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	@echo "layout: tsb_lane to detailed placement"
	@$(call layout_flow,tsb_lane,$(LANE_DIR),$(LANE_SDC)) place >> $(LANE_DIR)/flow.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/flow.log; exit 1; }
	@$(call timing_report,$(LANE_RESULTS),3_3_place_gp,$(SLOW_CELL_LIBS),$(LANE_DIR))
	@$(call timing_report,$(LANE_RESULTS),3_5_place_dp,$(SLOW_CELL_LIBS),$(LANE_DIR))
	@grep -h "^worst slack" $(LANE_DIR)/timing/3_3_place_gp.rpt $(LANE_DIR)/timing/3_5_place_dp.rpt

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_LAYOUT) $(LANE_VIEWS)/tsb_lane_slow.lib
	@echo "layout: tsb to global placement, log in $(TOP_DIR)/flow.log"
	@$(call start_layout,tsb,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC))
	@$(call layout_flow,tsb,$(TOP_DIR),$(TOP_SDC)) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	  $(abspath $@) > $(TOP_DIR)/flow.log 2>&1 || { tail -20 $(TOP_DIR)/flow.log; exit 1; }

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	@echo "layout: tsb to detailed placement"
	@$(call layout_flow,tsb,$(TOP_DIR),$(TOP_SDC)) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	  place >> $(TOP_DIR)/flow.log 2>&1 || { tail -20 $(TOP_DIR)/flow.log; exit 1; }
	@$(call timing_report,$(TOP_RESULTS),3_3_place_gp,$(TOP_LIBS),$(TOP_DIR))
	@$(call timing_report,$(TOP_RESULTS),3_5_place_dp,$(TOP_LIBS),$(TOP_DIR))
	@grep -h "^worst slack" $(TOP_DIR)/timing/3_3_place_gp.rpt $(TOP_DIR)/timing/3_5_place_dp.rpt

# LANE VIEWS
# The top reads the placed lane until the routed one exists. Each corner
# is written in a session of its own.
lane_view = VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DB=$(LANE_RESULTS)/3_place.odb \
  VIEW_SDC=$(LANE_VIEWS_SDC) VIEW_DIR=$(LANE_VIEWS) \
  $(layout_shell) flow/lane_views.tcl > $(LANE_VIEWS)/$(1).log 2>&1

$(LANE_VIEWS)/tsb_lane_slow.lib: $(LANE_RESULTS)/3_place.odb $(LANE_VIEWS_SDC) flow/lane_views.tcl
	@echo "views: tsb_lane"
	@mkdir -p $(LANE_VIEWS)
	@$(call lane_view,slow,$(SLOW_CELL_LIBS))
	@$(call lane_view,typical,$(TYPICAL_CELL_LIBS))
	@$(call lane_view,fast,$(FAST_CELL_LIBS))

# CONTINUOUS INTEGRATION
# The lane through global placement, held to its constraints, macros and
# supplies, then proven equal to the RTL. CHECK_EDITS names a script that
# spoils the database first, as the cases in tests/cases do.
ci-lane: $(LANE_DIR)/ci/placed.def
	@CHECK_RESULTS=$(LANE_RESULTS) CHECK_STAGE=3_3_place_gp CHECK_LOGS=$(LANE_LOGS) \
	  CHECK_LIBS="$(SLOW_CELL_LIBS)" CHECK_REPORT=$(LANE_DIR)/ci/check.rpt CHECK_EDITS=$(CHECK_EDITS) \
	  $(layout_shell) scripts/check_flow.tcl > $(LANE_DIR)/ci/check.log 2>&1; \
	  status=$$?; grep -A30 "^FLOW CHECK" $(LANE_DIR)/ci/check.log; exit $$status

$(LANE_DIR)/ci/placed.def: $(LANE_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(@D)
	@LAYOUT_DB=$< LAYOUT_DEF=$@ $(layout_shell) flow/write_def.tcl > $(@D)/write_def.log 2>&1

equivalence-lane: $(LANE_RESULTS)/3_3_place_gp.odb
	@echo "equivalence: tsb_lane after global placement against the RTL"
	@$(call prove_equal,tsb_lane,$(LANE_DIR)/equivalence,$<,$(LANE_DIR)/synth/stages,core_clk rx_clk,$(LANE_FILES))

# FLOORPLAN CHECK
check_floorplan = CHECK_LEVEL=$(1) CHECK_DB=$(2)/3_place.odb CHECK_SDC=$(2)/1_2_yosys.sdc \
  CHECK_LIBS="$(3)" CHECK_CONFIG=flow/$(1)/config.mk CHECK_LOGS=$(4) CHECK_EDITS=$(CHECK_EDITS) \
  $(layout_shell) scripts/check_floorplan.tcl > $(5)/check_floorplan.log 2>&1; \
  status=$$?; grep -A40 "^Utilization\|^Chain\|^FLOORPLAN" $(5)/check_floorplan.log; exit $$status

check-floorplan: $(LANE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	@lane=0; top=0; \
	( $(call check_floorplan,tsb_lane,$(LANE_RESULTS),$(SLOW_CELL_LIBS),$(LANE_LOGS),$(LANE_DIR)) ) || lane=1; \
	( $(call check_floorplan,tsb,$(TOP_RESULTS),$(TOP_LIBS),$(TOP_LOGS),$(TOP_DIR)) ) || top=1; \
	[ $$lane$$top = 00 ]

# PICTURES
# The layout tool's database goes to the picture tool as DEF.
images: runs/tsb_lane_placed.png runs/tsb_placed.png

# $(call picture,database,def,extra lefs,png,um per pixel)
picture = LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(layout_shell) flow/write_def.tcl > $(2).log 2>&1 && \
  IMAGE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(3)" IMAGE_DEF=$(2) IMAGE_PNG=$(4) \
  IMAGE_RESOLUTION=$(5) $(picture_shell) flow/save_image.tcl >> $(2).log 2>&1 && \
  $(call shrink_picture,$(4))

runs/tsb_lane_placed.png: $(LANE_RESULTS)/3_place.odb flow/save_image.tcl
	@mkdir -p $(@D)
	@$(call picture,$<,$(LANE_DIR)/placed.def,,$@,0.1)
	@ls -s $@

runs/tsb_placed.png: $(TOP_RESULTS)/3_place.odb flow/save_image.tcl
	@mkdir -p $(@D)
	@$(call picture,$<,$(TOP_DIR)/placed.def,$(SRAM_LEFS) $(abspath $(LANE_VIEWS))/tsb_lane.lef,$@,0.2)
	@ls -s $@

# TESTS
# The README's test command: the bench, mutants, the lane's flow and the checks
# that continuous integration runs on every change.
.PHONY: ci
ci:
	@scripts/ci.sh
