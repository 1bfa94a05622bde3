include flow/kit.mk
include tools/tools.mk
include scripts/checks/checks.mk
include scripts/reports/reports.mk
include scripts/proofs/proofs.mk
include scripts/plan/plan.mk

THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

design_files = $(if $(wildcard designs/$(1).json),$(shell python3 flow/design_files.py designs/$(1).json),$(error designs/$(1).json is missing))

LAYOUT_COMMON = flow/kit.mk flow/flop_flavour.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/scan_chains.tcl flow/spares.tcl flow/placed.tcl \
                tools/layout_settings.tcl
CLOCK_COMMON  = flow/post_cts.tcl flow/scan_reorder.tcl flow/scan_chains.tcl
ROUTE_COMMON  = flow/route_estimates.tcl tools/routed_repair.tcl

# LANE SETTINGS
LANE_DIR        ?= build/tsb_lane
LANE_FILES      ?= $(call design_files,tsb_lane)
LANE_SDC        ?= constraints/tsb_lane.flow.sdc
LANE_VIEWS_SDC  ?= constraints/tsb_lane_1250.views.sdc
LANE_NETLIST     = $(LANE_DIR)/synth/tsb_lane.v
LANE_RESULTS     = $(call layout_results,tsb_lane,$(LANE_DIR))
LANE_LOGS        = $(subst /results/,/logs/,$(LANE_RESULTS))
LANE_LAYOUT      = $(LAYOUT_COMMON) flow/tsb_lane/config.mk flow/tsb_lane/pins.tcl \
                   flow/tsb_lane/capture.tcl flow/tsb_lane/pdn.tcl flow/tsb_lane/scan.tcl
LANE_CLOCKS      = $(CLOCK_COMMON) flow/tsb_lane/clock_tree.tcl flow/tsb_lane/capture_clock.tcl
LANE_VIEWS       = $(LANE_DIR)/views
LANE_FINAL       = $(LANE_DIR)/final
LANE_GROUPS      = capture u_capture.*

# TOP SETTINGS
# The top is laid out on the routed lane's views.
TOP_DIR       ?= build/tsb
TOP_FILES     ?= $(call design_files,tsb)
TOP_SDC       ?= constraints/tsb.flow.sdc
TOP_FUNC_SDC  ?= constraints/tsb.func.sdc
TOP_NETLIST    = $(TOP_DIR)/synth/tsb.v
TOP_RESULTS    = $(call layout_results,tsb,$(TOP_DIR))
TOP_LOGS       = $(subst /results/,/logs/,$(TOP_RESULTS))
TOP_LAYOUT     = $(LAYOUT_COMMON) flow/tsb/config.mk flow/tsb/floorplan.tcl flow/tsb/pdn.tcl \
                 flow/tsb/scan.tcl flow/tsb/link_clocks.tcl
TOP_CLOCKS     = $(CLOCK_COMMON) flow/tsb/clock_tree.tcl flow/tsb/sram_clocks.tcl flow/tsb/lane_pins.tcl
TOP_FINAL      = $(TOP_DIR)/final
top_libs       = $($(1)_CELL_LIBS) $(SRAM_LIBS) $(abspath $(2))/tsb_lane_$(3).lib
TOP_LIBS       = $(call top_libs,SLOW,$(LANE_VIEWS),slow)

.PHONY: synth-lane place-lane cts-lane route-lane layout-lane views ci-lane equivalence-lane \
        synth-top place-top cts-top route-top layout-top check-floorplan images

# CONTENT STAMPS
# A stamp's date moves only when the content of its files changes, so a stage
# is redone for a real change and not for a new date. Each stage counts the
# files that it reads, and a constraint file brings those that it sources.
STAMPS      = build/stamps
stamp       = $(STAMPS)/$(1).sha
sdc_sources = $(shell sed -n 's|^ *source  *\(constraints/[^ ]*\).*|\1|p' $(1))
sdc_closure = $(sort $(1) $(call sdc_sources,$(1)) $(call sdc_sources,$(call sdc_sources,$(1))) \
  $(call sdc_sources,$(call sdc_sources,$(call sdc_sources,$(1)))))

define content_stamp
$(call stamp,$(1)): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

LANE_SDC_FILES = $(call sdc_closure,$(LANE_SDC))
TOP_SDC_FILES  = $(call sdc_closure,$(TOP_SDC))

$(eval $(call content_stamp,lane_synthesis,$(LANE_FILES) $(LANE_SDC_FILES) tools/synth.tcl flow/kit.mk))
$(eval $(call content_stamp,top_synthesis,$(TOP_FILES) $(TOP_SDC_FILES) tools/synth.tcl flow/kit.mk))
$(eval $(call content_stamp,lane_placement,$(LANE_SDC_FILES) $(LANE_LAYOUT)))
$(eval $(call content_stamp,lane_clocks,$(LANE_CLOCKS)))
$(eval $(call content_stamp,lane_routing,$(ROUTE_COMMON)))
$(eval $(call content_stamp,top_placement,$(TOP_SDC_FILES) $(TOP_LAYOUT)))
$(eval $(call content_stamp,top_clocks,$(TOP_CLOCKS)))
$(eval $(call content_stamp,top_routing,$(ROUTE_COMMON) flow/tsb/route_layers.tcl))
$(eval $(call content_stamp,flat_timing,$(call sdc_closure,$(TOP_FUNC_SDC) constraints/crossings.sdc) \
  flow/flat_timing.tcl flow/clock_arrival.tcl))

# SYNTHESIS
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

$(LANE_NETLIST): $(call stamp,lane_synthesis)
	@echo "synthesis: tsb_lane"
	@mkdir -p $(@D)
	@$(call synthesize,tsb_lane,$(LANE_FILES),$(LANE_SDC),,,$(@D))

# The lanes stay black boxes, so the top's own logic is built alone.
$(TOP_NETLIST): $(call stamp,top_synthesis)
	@echo "synthesis: tsb"
	@mkdir -p $(@D)
	@$(call synthesize,tsb,$(TOP_FILES),$(TOP_SDC),tsb_lane $(SRAM_MACROS),$(SRAM_LIBS),$(@D))

# LAYOUT
# The stock flow starts from the netlist of synthesis, so a new netlist or
# placement setting starts it afresh. Each later stage starts from the
# database of the stage before, when that or its own scripts change.
place-lane: $(LANE_RESULTS)/3_place.odb
cts-lane: $(LANE_RESULTS)/4_cts.odb
route-lane: $(LANE_RESULTS)/5_route.odb
layout-lane: $(LANE_FINAL)/tsb_lane.def
place-top: $(TOP_RESULTS)/3_place.odb
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_route.odb
layout-top: $(TOP_FINAL)/tsb.def $(TOP_DIR)/timing/flat_slow.rpt

# $(call start_layout,design,work folder,netlist,sdc)
start_layout = rm -rf $(addprefix $(2)/,results logs reports objects timing final) && \
  mkdir -p $(call layout_results,$(1),$(2)) && \
  cp $(3) $(call layout_results,$(1),$(2))/1_2_yosys.v && \
  echo "source $(abspath $(4))" > $(call layout_results,$(1),$(2))/1_2_yosys.sdc

# $(call stage_timing,results,stage,libraries,corner,parasitics,work folder,extra settings)
# One session a corner, on the project's constraints as the flow read them.
# Without parasitics the placement is estimated.
stage_timing = mkdir -p $(6)/timing && TIMING_LIBS="$(3)" TIMING_DB=$(1)/$(2).odb \
  TIMING_SDC=$(1)/1_2_yosys.sdc TIMING_CORNER=$(4) TIMING_SPEF=$(5) $(7) \
  $(layout_shell) flow/report_timing.tcl > $(6)/timing/$(2)_$(4).rpt 2>&1 \
  || { tail -20 $(6)/timing/$(2)_$(4).rpt; exit 1; }

# $(call slack_summary,work folder,stage)
slack_summary = for corner in slow fast; do \
  printf "%-12s %-5s setup %8s tns %9s  hold %8s tns %9s\n" $(2) $$corner \
    $$(awk '/^worst slack max/{a=$$4} /^tns max/{b=$$3} /^worst slack min/{c=$$4} /^tns min/{d=$$3} END{print a, b, c, d}' \
      $(1)/timing/$(2)_$$corner.rpt); done

# $(call area_report,database,report)
area_report = AREA_DB=$(1) $(layout_shell) flow/report_area.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call final_def,database,def)
# Sign-off reads the layout as DEF, which the layout tool writes from its
# own database.
final_def = mkdir -p $(dir $(2)) && LAYOUT_DB=$(1) LAYOUT_DEF=$(2) \
  $(layout_shell) flow/write_def.tcl > $(2).log 2>&1

# LANE LAYOUT
$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_NETLIST) $(call stamp,lane_placement)
	@echo "layout: tsb_lane to global placement, log in $(LANE_DIR)/flow.log"
	@$(call start_layout,tsb_lane,$(LANE_DIR),$(LANE_NETLIST),$(LANE_SDC))
	@$(call layout_flow,tsb_lane,$(LANE_DIR),$(LANE_SDC)) $(abspath $@) > $(LANE_DIR)/flow.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/flow.log; exit 1; }

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	@echo "layout: tsb_lane to detailed placement"
	@$(call layout_flow,tsb_lane,$(LANE_DIR),$(LANE_SDC)) place >> $(LANE_DIR)/flow.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/flow.log; exit 1; }
	@$(call stage_timing,$(LANE_RESULTS),3_3_place_gp,$(SLOW_CELL_LIBS),slow,,$(LANE_DIR))
	@$(call stage_timing,$(LANE_RESULTS),3_5_place_dp,$(SLOW_CELL_LIBS),slow,,$(LANE_DIR))
	@grep -h "^worst slack max" $(LANE_DIR)/timing/3_3_place_gp_slow.rpt $(LANE_DIR)/timing/3_5_place_dp_slow.rpt

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(call stamp,lane_clocks)
	@echo "layout: tsb_lane clock trees"
	@$(call layout_flow,tsb_lane,$(LANE_DIR),$(LANE_SDC)) do-cts >> $(LANE_DIR)/flow.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/flow.log; exit 1; }
	@$(call stage_timing,$(LANE_RESULTS),4_cts,$(SLOW_CELL_LIBS),slow,$(LANE_RESULTS)/4_cts_slow.spef,$(LANE_DIR),TIMING_GROUPS="$(LANE_GROUPS)")
	@$(call stage_timing,$(LANE_RESULTS),4_cts,$(FAST_CELL_LIBS),fast,$(LANE_RESULTS)/4_cts_fast.spef,$(LANE_DIR),TIMING_GROUPS="$(LANE_GROUPS)")
	@$(call slack_summary,$(LANE_DIR),4_cts)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(call stamp,lane_routing)
	@echo "layout: tsb_lane global route"
	@$(call layout_flow,tsb_lane,$(LANE_DIR),$(LANE_SDC)) do-5_1_grt >> $(LANE_DIR)/flow.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/flow.log; exit 1; }
	@$(call stage_timing,$(LANE_RESULTS),5_1_grt,$(SLOW_CELL_LIBS),slow,$(LANE_RESULTS)/5_1_grt_slow.spef,$(LANE_DIR),TIMING_GROUPS="$(LANE_GROUPS)")
	@$(call stage_timing,$(LANE_RESULTS),5_1_grt,$(FAST_CELL_LIBS),fast,$(LANE_RESULTS)/5_1_grt_fast.spef,$(LANE_DIR),TIMING_GROUPS="$(LANE_GROUPS)")
	@$(call slack_summary,$(LANE_DIR),5_1_grt)

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	@echo "layout: tsb_lane detailed route and fill cells"
	@$(call layout_flow,tsb_lane,$(LANE_DIR),$(LANE_SDC)) do-5_2_route do-5_3_fillcell do-5_route \
	  do-5_route.sdc >> $(LANE_DIR)/flow.log 2>&1 || { tail -20 $(LANE_DIR)/flow.log; exit 1; }

# The final step extracts the routed lane once. The kit has one set of
# extraction rules, so both corners read the same parasitics.
$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	@echo "layout: tsb_lane final report and GDS"
	@$(call layout_flow,tsb_lane,$(LANE_DIR),$(LANE_SDC)) do-finish do-gds >> $(LANE_DIR)/flow.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/flow.log; exit 1; }
	@$(call stage_timing,$(LANE_RESULTS),6_final,$(SLOW_CELL_LIBS),slow,$(LANE_RESULTS)/6_final.spef,$(LANE_DIR),TIMING_GROUPS="$(LANE_GROUPS)")
	@$(call stage_timing,$(LANE_RESULTS),6_final,$(FAST_CELL_LIBS),fast,$(LANE_RESULTS)/6_final.spef,$(LANE_DIR),TIMING_GROUPS="$(LANE_GROUPS)")
	@$(call slack_summary,$(LANE_DIR),6_final)

$(LANE_FINAL)/tsb_lane.def: $(LANE_RESULTS)/6_final.gds flow/report_area.tcl
	@$(call final_def,$(LANE_RESULTS)/6_final.odb,$@)
	@cp $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef $(@D)
	@$(call area_report,$(LANE_RESULTS)/6_final.odb,$(@D)/area.rpt)
	@ls -1 $(abspath $(@D))/*

# TOP LAYOUT
# $(call top_flow,work folder,views) followed by the stage targets.
top_flow = $(call layout_flow,tsb,$(1),$(TOP_SDC)) LANE_VIEWS=$(abspath $(2))

# The top reads the lane's views by content, so views written again with the
# same content start nothing.
$(eval $(call content_stamp,lane_model,$(addprefix $(LANE_VIEWS)/,tsb_lane.lef tsb_lane_slow.lib tsb_lane_fast.lib)))
$(call stamp,lane_model): $(LANE_VIEWS)/tsb_lane_slow.lib

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_NETLIST) $(call stamp,top_placement) $(call stamp,lane_model)
	@echo "layout: tsb to global placement, log in $(TOP_DIR)/flow.log"
	@$(call start_layout,tsb,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC))
	@$(call top_flow,$(TOP_DIR),$(LANE_VIEWS)) $(abspath $@) > $(TOP_DIR)/flow.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/flow.log; exit 1; }

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	@echo "layout: tsb to detailed placement"
	@$(call top_flow,$(TOP_DIR),$(LANE_VIEWS)) place >> $(TOP_DIR)/flow.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/flow.log; exit 1; }
	@$(call stage_timing,$(TOP_RESULTS),3_3_place_gp,$(TOP_LIBS),slow,,$(TOP_DIR))
	@$(call stage_timing,$(TOP_RESULTS),3_5_place_dp,$(TOP_LIBS),slow,,$(TOP_DIR))
	@grep -h "^worst slack max" $(TOP_DIR)/timing/3_3_place_gp_slow.rpt $(TOP_DIR)/timing/3_5_place_dp_slow.rpt

# $(call top_timing,stage,corner,parasitics)
top_timing = $(call stage_timing,$(TOP_RESULTS),$(1),$(call top_libs,$(shell echo $(2) | tr a-z A-Z),$(LANE_VIEWS),$(2)),$(2),$(3),$(TOP_DIR),TIMING_BLOCK=tsb_lane TIMING_BLOCK_LIB=$(abspath $(LANE_VIEWS))/tsb_lane_$(2).lib)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,top_clocks)
	@echo "layout: tsb clock trees"
	@$(call top_flow,$(TOP_DIR),$(LANE_VIEWS)) do-cts >> $(TOP_DIR)/flow.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/flow.log; exit 1; }
	@$(call top_timing,4_cts,slow,$(TOP_RESULTS)/4_cts_slow.spef)
	@$(call top_timing,4_cts,fast,$(TOP_RESULTS)/4_cts_fast.spef)
	@$(call slack_summary,$(TOP_DIR),4_cts)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,top_routing)
	@echo "layout: tsb global route"
	@$(call top_flow,$(TOP_DIR),$(LANE_VIEWS)) do-5_1_grt >> $(TOP_DIR)/flow.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/flow.log; exit 1; }
	@$(call top_timing,5_1_grt,slow,$(TOP_RESULTS)/5_1_grt_slow.spef)
	@$(call top_timing,5_1_grt,fast,$(TOP_RESULTS)/5_1_grt_fast.spef)
	@$(call slack_summary,$(TOP_DIR),5_1_grt)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	@echo "layout: tsb detailed route and fill cells"
	@$(call top_flow,$(TOP_DIR),$(LANE_VIEWS)) do-5_2_route do-5_3_fillcell do-5_route \
	  do-5_route.sdc >> $(TOP_DIR)/flow.log 2>&1 || { tail -20 $(TOP_DIR)/flow.log; exit 1; }

# The lane's GDS joins the top's in the merge. Both SRAMs are black boxes
# with no GDS.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(LANE_RESULTS)/6_final.gds
	@echo "layout: tsb final report and GDS"
	@$(call top_flow,$(TOP_DIR),$(LANE_VIEWS)) LANE_GDS=$(abspath $(LANE_RESULTS))/6_final.gds \
	  do-finish do-gds >> $(TOP_DIR)/flow.log 2>&1 || { tail -20 $(TOP_DIR)/flow.log; exit 1; }
	@$(call top_timing,6_final,slow,$(TOP_RESULTS)/6_final.spef)
	@$(call top_timing,6_final,fast,$(TOP_RESULTS)/6_final.spef)
	@$(call slack_summary,$(TOP_DIR),6_final)

$(TOP_FINAL)/tsb.def: $(TOP_RESULTS)/6_final.gds flow/report_area.tcl
	@$(call final_def,$(TOP_RESULTS)/6_final.odb,$@)
	@cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(@D)
	@$(call area_report,$(TOP_RESULTS)/6_final.odb,$(@D)/area.rpt)
	@ls -1 $(abspath $(@D))/*

# FLAT TIMING
# Both routed levels as one design, each lane copy with its own parasitics,
# one corner a session. It gives the core skew window over every core sink
# of the die, and the paths across the lane boundary. It reads the
# functional mode, which holds scan_en low: the flow's constraints leave
# scan_en free, and flat it would also fall under the lane's crossing bound.
# $(call flat_timing,corner)
flat_timing = mkdir -p $(TOP_DIR)/timing && FLAT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEFS)" \
  FLAT_LIBS="$($(shell echo $(1) | tr a-z A-Z)_CELL_LIBS) $(SRAM_LIBS)" FLAT_CORNER=$(1) \
  FLAT_LANE_NETLIST=$(LANE_FINAL)/6_final.v FLAT_LANE_SPEF=$(LANE_FINAL)/6_final.spef \
  FLAT_TOP_NETLIST=$(TOP_FINAL)/6_final.v FLAT_TOP_SPEF=$(TOP_FINAL)/6_final.spef FLAT_SDC=$(TOP_FUNC_SDC) \
  $(layout_shell) flow/flat_timing.tcl > $(TOP_DIR)/timing/flat_$(1).rpt 2>&1 \
  || { tail -20 $(TOP_DIR)/timing/flat_$(1).rpt; exit 1; }

.PHONY: flat-timing
flat-timing: $(TOP_DIR)/timing/flat_slow.rpt

$(TOP_DIR)/timing/flat_slow.rpt: $(TOP_FINAL)/tsb.def $(LANE_FINAL)/tsb_lane.def $(call stamp,flat_timing)
	@echo "timing: tsb and its lanes, flat"
	@$(call flat_timing,slow)
	@$(call flat_timing,fast)
	@$(call slack_summary,$(TOP_DIR),flat)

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
images: runs/tsb_lane.png runs/tsb.png

# $(call picture,def,extra lefs,png,um per pixel)
picture = IMAGE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(2)" IMAGE_DEF=$(1) IMAGE_PNG=$(3) \
  IMAGE_RESOLUTION=$(4) $(picture_shell) flow/save_image.tcl > $(1).image.log 2>&1 && \
  $(call shrink_picture,$(3))

runs/tsb_lane.png: $(LANE_FINAL)/tsb_lane.def flow/save_image.tcl
	@mkdir -p $(@D)
	@$(call picture,$<,,$@,0.1)
	@ls -s $@

runs/tsb.png: $(TOP_FINAL)/tsb.def flow/save_image.tcl
	@mkdir -p $(@D)
	@$(call picture,$<,$(SRAM_LEFS) $(abspath $(LANE_VIEWS))/tsb_lane.lef,$@,0.2)
	@ls -s $@

# SIGN-OFF
# Every level from synthesis to GDS, the sign-off command on each, then the
# project's own checks. SIGNOFF_RECORD=--record renews runs/signoff.csv.
.PHONY: signoff
signoff:
	@scripts/signoff.sh

# TESTS
# The README's test command: the bench, mutants, the lane's flow and the checks
# that continuous integration runs on every change.
.PHONY: ci
ci:
	@scripts/ci.sh

# HAND-OFF
include flow/views.mk
include flow/handoff.mk
