# RELEASE 1.1 ECO
# Release 1.0's sources stay as they are. The change is a patch that is
# applied to a copy of the tree, synthesized with the same script, and
# brought into the routed 1.0 top by the scripts in flow/eco.
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_TREE     = build/eco/tree
ECO_SOURCES  = $(shell git ls-files rtl model tb macros designs 2>/dev/null || find rtl model tb macros designs -type f)
ECO_DIR     ?= build/tsb_eco
ECO_FILES    = $(addprefix $(ECO_TREE)/,$(shell python3 flow/design_files.py designs/tsb.json))
ECO_NETLIST  = $(ECO_DIR)/synth/tsb.v

.PHONY: eco-tree synth-eco

$(eval $(call content_stamp,eco_tree,$(ECO_PATCHES) $(ECO_SOURCES)))

eco-tree: $(ECO_TREE)/designs/tsb.json

$(ECO_TREE)/designs/tsb.json: $(call stamp,eco_tree)
	@echo "patched copy: $(ECO_PATCHES)"
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; done
	@touch $@

# Synthesis counts the patched RTL alone, so a change to the bench or the
# model in the patch starts no layout. The copy is made first.
$(eval $(call content_stamp,eco_synthesis,$(ECO_FILES) $(TOP_SDC_FILES) tools/synth.tcl flow/kit.mk))
$(call stamp,eco_synthesis): $(ECO_TREE)/designs/tsb.json

synth-eco: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_TREE)/designs/tsb.json $(call stamp,eco_synthesis)
	@echo "synthesis: tsb with the release 1.1 change"
	@mkdir -p $(@D)
	@$(call synthesize,tsb,$(ECO_FILES),$(TOP_SDC),tsb_lane $(SRAM_MACROS),$(SRAM_LIBS),$(@D))

# PATCH
# The registers and ports whose logic differs between the two netlists,
# and the new netlist's fan-in cones of them.
ECO_PATCH   = $(ECO_DIR)/patch/patch.tcl
ECO_RESULTS = $(abspath $(ECO_DIR))/results/asap7/tsb/eco
ECO_FINAL   = $(ECO_DIR)/final

# The new cells are legalized within this reach of their first places, and
# hold is repaired with the flow's margin.
ECO_ROOM_UM     = 3
ECO_HOLD_MARGIN = 10
ECO_FILL_CELLS  = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

$(ECO_PATCH): $(ECO_NETLIST) $(TOP_NETLIST) flow/eco/patch_cones.py
	@echo "ECO: changed registers and their cones"
	@mkdir -p $(@D)
	@python3 flow/eco/patch_cones.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) \
	  --patch $@ --summary $(@D)/summary.txt $(SLOW_CELL_LIBS) $(SRAM_LIBS)

# LAYOUT
# The routed 1.0 top is the start. Its final constraints go with the new
# database, and the stock flow's last stage extracts it and writes the
# netlist and the merged GDS.
$(eval $(call content_stamp,eco_layout,flow/eco/apply.tcl flow/tsb/route_layers.tcl))

ECO_FLOW = $(call top_flow,$(ECO_DIR),$(LANE_VIEWS)) FLOW_VARIANT=eco

# $(call eco_timing,corner)
eco_timing = $(call stage_timing,$(ECO_RESULTS),6_final,$(call top_libs,$(shell echo $(1) | tr a-z A-Z),$(LANE_VIEWS),$(1)),$(1),$(ECO_RESULTS)/6_final.spef,$(ECO_DIR),TIMING_BLOCK=tsb_lane TIMING_BLOCK_LIB=$(abspath $(LANE_VIEWS))/tsb_lane_$(1).lib)

.PHONY: layout-eco
layout-eco: $(ECO_FINAL)/tsb.def

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH) $(TOP_FINAL)/tsb.def $(call stamp,eco_layout)
	@echo "ECO: tsb from release 1.0, log in $(ECO_DIR)/eco.log"
	@rm -rf $(ECO_RESULTS) $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/objects $(ECO_FINAL) && mkdir -p $(ECO_RESULTS)
	@cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	@echo "source $(abspath $(TOP_SDC))" > $(ECO_RESULTS)/1_2_yosys.sdc
	@ECO_START=$(TOP_RESULTS)/6_final.odb ECO_PATCH=$(ECO_PATCH) ECO_OUT=$@ \
	  ECO_SDC=$(TOP_RESULTS)/6_1_fill.sdc ECO_REPORT=$(ECO_DIR)/patch/applied.txt \
	  ECO_DRC_REPORT=$(ECO_DIR)/patch/route_drc.rpt ECO_ROUTE_LAYERS=flow/tsb/route_layers.tcl \
	  ECO_SLOW_LIBS="$(call top_libs,SLOW,$(LANE_VIEWS),slow)" ECO_FAST_LIBS="$(call top_libs,FAST,$(LANE_VIEWS),fast)" \
	  ECO_ROOM_UM=$(ECO_ROOM_UM) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(layout_shell) flow/eco/apply.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@sed -n '/^registers added/,/^nets touched/p' $(ECO_DIR)/patch/applied.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(LANE_RESULTS)/6_final.gds
	@echo "ECO: final report and GDS"
	@$(ECO_FLOW) LANE_GDS=$(abspath $(LANE_RESULTS))/6_final.gds \
	  do-6_final.sdc do-6_report do-gds >> $(ECO_DIR)/flow.log 2>&1 || { tail -20 $(ECO_DIR)/flow.log; exit 1; }
	@$(call eco_timing,slow)
	@$(call eco_timing,fast)
	@$(call slack_summary,$(ECO_DIR),6_final)

$(ECO_FINAL)/tsb.def: $(ECO_RESULTS)/6_final.gds flow/report_area.tcl
	@$(call final_def,$(ECO_RESULTS)/6_final.odb,$@)
	@cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(@D)
	@$(call area_report,$(ECO_RESULTS)/6_final.odb,$(@D)/area.rpt)
	@ls -1 $(abspath $(@D))/*

# FROZEN LAYOUT
# Sign-off holds the 1.0 layout's pins, outline, placement and clock tree,
# except for the cells that the ECO's record names.
.PHONY: eco-except check-eco-except
eco-except: $(ECO_RESULTS)/6_1_fill.odb
	@python3 flow/eco/frozen_except.py $(ECO_DIR)/patch/applied.txt signoff/tsb_eco.except.toml

# ECO_EXCEPT names another file to compare, as the case in tests/cases/eco
# does.
ECO_EXCEPT ?= signoff/tsb_eco.except.toml

check-eco-except: $(ECO_RESULTS)/6_1_fill.odb
	@python3 flow/eco/frozen_except.py $(ECO_DIR)/patch/applied.txt $(ECO_DIR)/patch/except.toml
	@if diff -q $(ECO_EXCEPT) $(ECO_DIR)/patch/except.toml > /dev/null; then \
	  echo "PASS  eco-except  the committed exceptions name the rebuilt ECO's cells"; \
	else diff $(ECO_EXCEPT) $(ECO_DIR)/patch/except.toml | head -20; \
	  echo "FAIL  eco-except  the committed exceptions differ from the rebuilt ECO"; exit 1; fi

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, with the lanes and the
# SRAMs compared at their pins.
# ECO_PROVED names another database, such as the 1.0 top, which must fail.
ECO_PROVED ?= $(ECO_RESULTS)/6_final.odb

.PHONY: equivalence-eco
equivalence-eco: $(ECO_FINAL)/tsb.def
	@echo "equivalence: $(ECO_PROVED) against the patched RTL"
	@EQ_BLACKBOXES="tsb_lane $(SRAM_MACROS)" \
	  $(call prove_equal,tsb,$(ECO_DIR)/equivalence,$(ECO_PROVED),$(ECO_DIR)/synth/stages,core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3,$(ECO_FILES) $(addprefix $(ECO_TREE)/,$(CHECK_MACRO_MODELS)))

# CHECKS AND HAND-OFF OF RELEASE 1.1
# The project's checks and the hand-off run on the ECO'd top as on release
# 1.0, with the unchanged lane. A sub-make points the top's settings at the
# ECO, and takes its layout files as they stand, so that it never starts a
# layout. Where sign-off has run on the ECO, its netlist and parasitics are
# read.
ECO_SIGNOFF = build/signoff/tsb_eco
eco_signoff_file = $(if $(wildcard $(ECO_SIGNOFF)/layout/final.v),$(ECO_SIGNOFF)/$(1),$(2))

ECO_SETTINGS = TOP_DIR=$(ECO_DIR) TOP_RESULTS=$(ECO_RESULTS) TOP_FINAL=$(ECO_FINAL) \
  TOP_VIEWS=$(ECO_DIR)/views CHECKS_DIR=build/checks_eco \
  HANDOFF_DIR=build/handoff_eco HANDOFF_SIGNOFF=build/handoff_eco-signoff \
  MODEL_FIGURES=build/models_eco/figures MODEL_CHECKS=build/models_eco/checks \
  CHECK_TOP_NETLIST=$(call eco_signoff_file,layout/final.v,$(ECO_FINAL)/6_final.v) \
  CHECK_TOP_SPEF_SS=$(call eco_signoff_file,parasitics/SS.spef,$(ECO_FINAL)/6_final.spef) \
  CHECK_TOP_SPEF_TT=$(call eco_signoff_file,parasitics/TT.spef,$(ECO_FINAL)/6_final.spef) \
  CHECK_TOP_SPEF_FF=$(call eco_signoff_file,parasitics/FF.spef,$(ECO_FINAL)/6_final.spef) \
  CHECK_TOP_DB=$(ECO_RESULTS)/6_final.odb CHECK_TOP_CTS_DB=$(ECO_RESULTS)/6_final.odb \
  CHECK_TOP_GDS=$(ECO_FINAL)/6_final.gds CHECK_SOURCE_ROOT=$(ECO_TREE)/ CHECK_TOP_SYNTH=$(ECO_NETLIST) \
  -o $(ECO_FINAL)/tsb.def -o $(ECO_RESULTS)/6_final.gds -o $(ECO_RESULTS)/6_1_fill.odb

.PHONY: checks-eco handoff-eco

checks-eco: $(ECO_FINAL)/tsb.def eco-signoff-links
	@$(MAKE) --no-print-directory checks $(ECO_SETTINGS)

handoff-eco: $(ECO_FINAL)/tsb.def eco-signoff-links
	@$(MAKE) --no-print-directory handoff $(ECO_SETTINGS)

# The hand-off's comparison with sign-off looks for each level's report by
# the level's name.
.PHONY: eco-signoff-links
eco-signoff-links:
	@mkdir -p build/handoff_eco-signoff
	@ln -sfn $(abspath build/signoff/tsb_lane) build/handoff_eco-signoff/tsb_lane
	@ln -sfn $(abspath $(ECO_SIGNOFF)) build/handoff_eco-signoff/tsb

# PATHS THROUGH THE CHANGE
# The worst setup and hold slacks that sign-off gives at the endpoints of
# the change: the registers that the patch made or rewrote, and the paths
# that start at a new register. Each mode at SS and FF.
ECO_PATH_SESSIONS = func_SS func_FF shift_SS shift_FF

.PHONY: eco-paths
eco-paths:
	@python3 flow/eco/change_slacks.py $(ECO_DIR)/patch/summary.txt $(ECO_SIGNOFF) $(ECO_PATH_SESSIONS)

# NEW CELLS
ECO_NEW_CELLS = $(ECO_DIR)/patch/new_cells.txt

$(ECO_NEW_CELLS): $(ECO_FINAL)/tsb.def flow/eco/new_cells.py
	@python3 flow/eco/new_cells.py $(TOP_FINAL)/tsb.def $(ECO_FINAL)/tsb.def > $@

# PICTURES
# The ECO'd die and the region of the change, with the new cells in red.
ECO_PICTURES = runs/tsb_eco.png runs/tsb_eco_region.png

.PHONY: eco-images
eco-images: $(ECO_PICTURES)

$(ECO_PICTURES) &: $(ECO_FINAL)/tsb.def $(ECO_NEW_CELLS) flow/eco/save_images.tcl flow/eco/save_images.sh
	@mkdir -p $(ECO_DIR)/pictures
	@IMAGE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEFS) $(abspath $(LANE_VIEWS))/tsb_lane.lef" \
	  IMAGE_DEF=$(ECO_FINAL)/tsb.def IMAGE_NEW_CELLS=$(ECO_NEW_CELLS) IMAGE_MARGIN_UM=3 \
	  IMAGE_RESOLUTION=0.2 IMAGE_REGION_RESOLUTION=0.05 IMAGE_WORK_DIR=$(ECO_DIR)/pictures \
	  IMAGE_PNG=runs/tsb_eco.png IMAGE_REGION_PNG=runs/tsb_eco_region.png \
	  flow/eco/save_images.sh > $(ECO_DIR)/pictures/pictures.log 2>&1 || { tail -20 $(ECO_DIR)/pictures/pictures.log; exit 1; }
	@ls -s $(ECO_PICTURES)
