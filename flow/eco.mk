# RELEASE 1.4 ECO
# Revision B's sources stay as they are. The change is a patch that is
# applied to a copy of the tree and synthesized with the same script. The
# scripts in flow/eco bring it into revision B's routed lane on its spare
# cells, and the top takes the new lane as it stands.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# Revision B's files, named in full, since the sub-makes below point the
# level settings at the ECO.
REVB_LANE_FINAL   = build/tsb_lane/final
REVB_LANE_RESULTS = $(abspath build/tsb_lane)/results/asap7/tsb_lane/base
REVB_TOP_FINAL    = build/tsb/final
REVB_TOP_RESULTS  = $(abspath build/tsb)/results/asap7/tsb/base
ECO_TREE    = build/eco/tree
ECO_SOURCES = $(shell git ls-files rtl model tb macros doc/interface.rst 2>/dev/null || \
  find rtl model tb macros doc/interface.rst -type f)
ECO_DIR    ?= build/tsb_lane_eco
ECO_FILES   = $(addprefix $(ECO_TREE)/,$(shell python3 flow/design_files.py designs/tsb_lane.json))
ECO_TOP_FILES = $(addprefix $(ECO_TREE)/,$(shell python3 flow/design_files.py designs/tsb.json))
ECO_NETLIST = $(ECO_DIR)/synth/tsb_lane.v

.PHONY: eco-tree synth-eco

$(eval $(call content_stamp,eco_tree,$(ECO_PATCHES) $(ECO_SOURCES)))

eco-tree: $(ECO_TREE)/patched

$(ECO_TREE)/patched: $(call stamp,eco_tree)
	@echo "patched copy: $(ECO_PATCHES)"
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; done
	@touch $@

# Synthesis counts the patched RTL alone, so a change to the bench, the
# model or the specification in the patch starts no layout.
$(eval $(call content_stamp,eco_synthesis,$(ECO_FILES) $(LANE_SDC_FILES) tools/synth.tcl flow/kit.mk))
$(call stamp,eco_synthesis): $(ECO_TREE)/patched

synth-eco: $(ECO_NETLIST)

$(ECO_NETLIST): $(call stamp,eco_synthesis) | $(ECO_TREE)/patched
	@echo "synthesis: tsb_lane with the release 1.4 change"
	@mkdir -p $(@D)
	@$(call synthesize,tsb_lane,$(ECO_FILES),$(LANE_SDC),,,$(@D))

# CHANGE
# The select and block signals of the change are found by their function
# in the routed netlist, and the pins to move by what they reach. The
# routed netlist with the change made must equal the patched one.
ECO_CHANGE  = eco/train_drop.json
ECO_PATCH   = $(ECO_DIR)/patch/patch.tcl
ECO_RESULTS = $(abspath $(ECO_DIR))/results/asap7/tsb_lane/eco
ECO_FINAL   = $(ECO_DIR)/final

$(ECO_PATCH): $(ECO_NETLIST) $(REVB_LANE_FINAL)/tsb_lane.def $(ECO_CHANGE) flow/eco/find_change.py
	@echo "ECO: the change in the routed lane"
	@mkdir -p $(@D)
	@python3 flow/eco/find_change.py --old $(REVB_LANE_FINAL)/6_final.v --new $(ECO_NETLIST) \
	  --change $(ECO_CHANGE) --patch $@ --summary $(@D)/summary.txt $(SLOW_CELL_LIBS)
	@sed -n '/^points changed/p;/^pins moved/p;/^mapping/p' $(@D)/summary.txt

# LAYOUT
# Revision B's routed lane is the start. Only the touched nets are routed
# again, on the layers that the change may use.
include flow/eco/settings.mk
$(eval $(call content_stamp,eco_layout,flow/eco/apply.tcl flow/eco/settings.mk))

ECO_FLOW = $(call layout_flow,tsb_lane,$(ECO_DIR),$(LANE_SDC)) FLOW_VARIANT=eco

.PHONY: layout-eco
layout-eco: $(ECO_FINAL)/tsb_lane.def

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH) $(REVB_LANE_FINAL)/tsb_lane.def $(call stamp,eco_layout)
	@echo "ECO: tsb_lane from revision B, log in $(ECO_DIR)/eco.log"
	@rm -rf $(ECO_RESULTS) $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/objects $(ECO_FINAL) && mkdir -p $(ECO_RESULTS)
	@cp $(REVB_LANE_RESULTS)/5_route.sdc $(REVB_LANE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	@echo "source $(abspath $(LANE_SDC))" > $(ECO_RESULTS)/1_2_yosys.sdc
	@cp $(REVB_LANE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	@ECO_START=$(REVB_LANE_RESULTS)/6_final.odb ECO_PATCH=$(ECO_PATCH) ECO_OUT=$@ \
	  ECO_SDC=$(REVB_LANE_RESULTS)/6_1_fill.sdc ECO_REPORT=$(ECO_DIR)/patch/applied.txt \
	  ECO_DRC_REPORT=$(ECO_DIR)/patch/route_drc.rpt \
	  ECO_SLOW_LIBS="$(SLOW_CELL_LIBS)" ECO_FAST_LIBS="$(FAST_CELL_LIBS)" \
	  $(layout_shell) flow/eco/apply.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@sed -n '/^chosen/,$$p' $(ECO_DIR)/patch/applied.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	@echo "ECO: final report and GDS"
	@$(ECO_FLOW) do-6_final.sdc do-6_report do-gds >> $(ECO_DIR)/flow.log 2>&1 || { tail -20 $(ECO_DIR)/flow.log; exit 1; }
	@$(call stage_timing,$(ECO_RESULTS),6_final,$(SLOW_CELL_LIBS),slow,$(ECO_RESULTS)/6_final.spef,$(ECO_DIR),TIMING_GROUPS="$(LANE_GROUPS)")
	@$(call stage_timing,$(ECO_RESULTS),6_final,$(FAST_CELL_LIBS),fast,$(ECO_RESULTS)/6_final.spef,$(ECO_DIR),TIMING_GROUPS="$(LANE_GROUPS)")
	@$(call slack_summary,$(ECO_DIR),6_final)

$(ECO_FINAL)/tsb_lane.def: $(ECO_RESULTS)/6_final.gds flow/report_area.tcl
	@$(call final_def,$(ECO_RESULTS)/6_final.odb,$@)
	@cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(@D)
	@$(call area_report,$(ECO_RESULTS)/6_final.odb,$(@D)/area.rpt)
	@ls -1 $(abspath $(@D))/*

# VIEWS
# The ECO'd lane gets the views of revision B's lane, written the same way.
# A sub-make points the lane's settings at the ECO and takes its layout as
# it stands.
ECO_VIEWS = $(ECO_DIR)/views
# Make passes no -o to nested makes, so LAYOUT_KEEP carries the list to
# those of the checks, views and hand-off.
ECO_KEEP = $(addprefix -o ,$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
  $(ECO_FINAL)/tsb_lane.def $(ECO_FINAL)/6_final.gds $(ECO_FINAL)/6_final.v $(ECO_FINAL)/6_final.spef \
  $(ECO_RESULTS)/6_1_fill.odb $(ECO_PATCH) $(ECO_NETLIST))
ECO_LANE_SETTINGS = LANE_DIR=$(ECO_DIR) LANE_RESULTS=$(ECO_RESULTS) LANE_FINAL=$(ECO_FINAL) \
  LANE_VIEWS=$(ECO_VIEWS) $(ECO_KEEP) LAYOUT_KEEP="$(ECO_KEEP)"

.PHONY: views-eco
views-eco: $(ECO_FINAL)/tsb_lane.def
	@$(MAKE) --no-print-directory views $(ECO_LANE_SETTINGS)

# TOP WITH FOUR ECO'D LANES
# The top's database is revision B's. Only its GDS is merged again, with the
# ECO'd lane's.
TOP_ECO_DIR     = build/tsb_eco
TOP_ECO_RESULTS = $(abspath $(TOP_ECO_DIR))/results/asap7/tsb/eco
TOP_ECO_FINAL   = $(TOP_ECO_DIR)/final

.PHONY: layout-top-eco
layout-top-eco: $(TOP_ECO_FINAL)/6_final.gds

$(TOP_ECO_FINAL)/6_final.gds: $(REVB_TOP_FINAL)/tsb.def $(ECO_FINAL)/tsb_lane.def | views-eco
	@echo "ECO: tsb with the ECO'd lanes, GDS"
	@rm -rf $(TOP_ECO_DIR)/results $(TOP_ECO_DIR)/logs $(TOP_ECO_DIR)/objects $(TOP_ECO_FINAL)
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_DIR)/logs/asap7/tsb/eco $(@D)
	@cp $(addprefix $(REVB_TOP_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_ECO_RESULTS)/
	@$(call top_flow,$(TOP_ECO_DIR),$(ECO_VIEWS)) FLOW_VARIANT=eco LANE_GDS=$(abspath $(ECO_FINAL))/6_final.gds \
	  do-gds > $(TOP_ECO_DIR)/flow.log 2>&1 || { tail -20 $(TOP_ECO_DIR)/flow.log; exit 1; }
	@cp $(TOP_ECO_RESULTS)/6_final.gds $@
	@cp $(addprefix $(REVB_TOP_FINAL)/,tsb.def 6_final.v 6_final.spef area.rpt) $(@D)
	@ls -s $@

# CHECKS AND HAND-OFF OF RELEASE 1.4
# The project's checks and the hand-off run on the top with four ECO'd
# lanes as on revision B. A sub-make points the lane's settings and the
# top's final files at the ECO, and takes the layout files as they stand,
# so that it never starts a layout. Where sign-off has run on the ECO'd
# lane, its netlist and parasitics are read. The top's own views are written
# again, since they read the lane's.
ECO_SIGNOFF = build/signoff/tsb_lane_eco
eco_signoff_file = $(if $(wildcard $(ECO_SIGNOFF)/layout/final.v),$(ECO_SIGNOFF)/$(1),$(2))

ECO_SETTINGS = $(ECO_LANE_SETTINGS) TOP_FINAL=$(TOP_ECO_FINAL) TOP_VIEWS=$(TOP_ECO_DIR)/views \
  CHECKS_DIR=build/checks_eco HANDOFF_DIR=build/handoff HANDOFF_SIGNOFF=build/handoff_eco-signoff \
  MODEL_FIGURES=build/models_eco/figures MODEL_CHECKS=build/models_eco/checks \
  CHECK_LANE_NETLIST=$(call eco_signoff_file,layout/final.v,$(ECO_FINAL)/6_final.v) \
  CHECK_LANE_SPEF_SS=$(call eco_signoff_file,parasitics/SS.spef,$(ECO_FINAL)/6_final.spef) \
  CHECK_LANE_SPEF_TT=$(call eco_signoff_file,parasitics/TT.spef,$(ECO_FINAL)/6_final.spef) \
  CHECK_LANE_SPEF_FF=$(call eco_signoff_file,parasitics/FF.spef,$(ECO_FINAL)/6_final.spef) \
  CHECK_LANE_DB=$(ECO_RESULTS)/6_final.odb CHECK_LANE_VIEWS=$(ECO_VIEWS) \
  CHECK_LANE_GDS=$(ECO_FINAL)/6_final.gds CHECK_TOP_GDS=$(TOP_ECO_FINAL)/6_final.gds \
  CHECK_SOURCE_ROOT=$(ECO_TREE)/ CHECK_LANE_SYNTH=$(ECO_NETLIST) CHECK_DESIGN=designs/tsb_eco.json \
  -o $(TOP_ECO_FINAL)/6_final.gds -o $(TOP_ECO_FINAL)/tsb.def -o $(REVB_TOP_FINAL)/tsb.def \
  LAYOUT_KEEP="$(ECO_KEEP) -o $(TOP_ECO_FINAL)/6_final.gds -o $(TOP_ECO_FINAL)/tsb.def -o $(REVB_TOP_FINAL)/tsb.def"

.PHONY: checks-eco handoff handoff-revb

checks-eco: $(TOP_ECO_FINAL)/6_final.gds eco-signoff-links
	@$(MAKE) --no-print-directory checks $(ECO_SETTINGS)

# The boundary figures of each model against its layout, for the tables of
# the integration notes.
.PHONY: model-figures-eco
model-figures-eco: $(TOP_ECO_FINAL)/6_final.gds
	@$(MAKE) --no-print-directory model-figures $(ECO_SETTINGS)

# The release's hand-off is the ECO'd hierarchy's, with the ECO's notes.
# Revision B's goes to a folder of its own.
handoff: $(TOP_ECO_FINAL)/6_final.gds eco-signoff-links
	@$(MAKE) --no-print-directory handoff-files $(ECO_SETTINGS) HANDOFF_EXTRA=$(ECO_NOTES)

handoff-revb:
	@$(MAKE) --no-print-directory handoff-files HANDOFF_DIR=build/handoff_revb

# ECO NOTES
# The spares used, with place and new function, the spares left, the pins
# moved, and the mask layers that change, from the start and final DEF.
ECO_NOTES = build/handoff/tsb_lane/tsb_lane.eco.txt

ECO_MASKS = $(ECO_DIR)/patch/masks.tsv
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(ECO_MASKS): $(ECO_FINAL)/6_final.gds scripts/handoff/eco_masks.py
	@$(ECO_PYTHON) scripts/handoff/eco_masks.py $(REVB_LANE_FINAL)/6_final.gds $(ECO_FINAL)/6_final.gds tsb_lane \
	  > $@ || { rm -f $@; exit 1; }
	@tail -1 $@

$(ECO_NOTES): build/handoff/tsb_lane/tsb_lane.spares.tsv $(ECO_DIR)/patch/applied.txt $(ECO_CHANGE) $(ECO_MASKS) \
  scripts/handoff/eco_notes.py
	@python3 scripts/handoff/eco_notes.py --start $(REVB_LANE_FINAL)/tsb_lane.def --final $(ECO_FINAL)/tsb_lane.def \
	  --applied $(ECO_DIR)/patch/applied.txt --change $(ECO_CHANGE) --spares $< --masks $(ECO_MASKS) \
	  > $@ || { rm -f $@; exit 1; }

# The hand-off's comparison with sign-off looks for each level's report by
# the level's name.
.PHONY: eco-signoff-links
eco-signoff-links:
	@mkdir -p build/handoff_eco-signoff
	@ln -sfn $(abspath $(ECO_SIGNOFF)) build/handoff_eco-signoff/tsb_lane
	@ln -sfn $(abspath build/signoff/tsb_eco) build/handoff_eco-signoff/tsb

# PATHS THROUGH THE CHANGE
# The worst setup and hold path through each used spare, in each mode at
# SS and FF, from the flow's extraction. The sign-off's own figures are in
# its report.
ECO_TIMING_CORNERS = slow fast
eco_mode_sdc_func  = constraints/tsb_lane.func.sdc
eco_mode_sdc_shift = constraints/tsb_lane.shift.sdc

.PHONY: eco-timing
eco-timing: $(ECO_FINAL)/tsb_lane.def
	@mkdir -p $(ECO_DIR)/timing
	@spares="$$(sed -n 's/^spare \([^ ]*\) .*/\1/p' $(ECO_DIR)/patch/applied.txt)"; \
	for mode in func shift; do for corner in $(ECO_TIMING_CORNERS); do \
	  sdc=$$( [ $$mode = func ] && echo $(eco_mode_sdc_func) || echo $(eco_mode_sdc_shift) ); \
	  libs="$$( [ $$corner = slow ] && echo '$(SLOW_CELL_LIBS)' || echo '$(FAST_CELL_LIBS)' )"; \
	  TIMING_LIBS="$$libs" TIMING_DB=$(ECO_RESULTS)/6_final.odb TIMING_SPEF=$(ECO_RESULTS)/6_final.spef \
	    TIMING_SDC=$$sdc TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SPARES="$$spares" \
	    $(layout_shell) flow/eco/change_timing.tcl > $(ECO_DIR)/timing/change_$${mode}_$$corner.rpt 2>&1 \
	    || { tail -20 $(ECO_DIR)/timing/change_$${mode}_$$corner.rpt; exit 1; }; \
	done; done
	@grep -h -A4 "^mode" $(ECO_DIR)/timing/change_*.rpt | grep -v "^mode\|^--" | sort -k1,1r -k2,2r | \
	  sed '1i mode   corner through                check     slack    spares  endpoint' | tee $(ECO_DIR)/timing/change.txt

# EQUIVALENCE
# The ECO'd routed lane against the patched RTL. ECO_PROVED names another
# database, such as revision B's lane, which must fail.
ECO_PROVED ?= $(ECO_RESULTS)/6_final.odb

.PHONY: equivalence-eco
equivalence-eco: $(ECO_FINAL)/tsb_lane.def
	@echo "equivalence: $(ECO_PROVED) against the patched RTL"
	@$(call prove_equal,tsb_lane,$(ECO_DIR)/equivalence,$(ECO_PROVED),$(ECO_DIR)/synth/stages,core_clk rx_clk,$(ECO_FILES))

# UNCHANGED TOP
# The top of release 1.4 is revision B's. Its DEF holds the netlist, places,
# clock tree, pins, outline, fill and every wire, so the two DEFs must be
# equal byte for byte. This stands in for the sign-off's frozen check,
# which refuses a start equal to the final layout. TOP_FROZEN_DEF names
# another DEF, as the case in tests/cases/eco does.
TOP_FROZEN_DEF ?= $(TOP_ECO_FINAL)/tsb.def

.PHONY: check-top-frozen
check-top-frozen: $(TOP_ECO_FINAL)/6_final.gds
	@if cmp -s $(REVB_TOP_FINAL)/tsb.def $(TOP_FROZEN_DEF); then \
	  echo "PASS  top-frozen  $(TOP_FROZEN_DEF) equals revision B's $(REVB_TOP_FINAL)/tsb.def ($$(sha256sum < $(REVB_TOP_FINAL)/tsb.def | cut -c1-12))"; \
	else \
	  diff $(REVB_TOP_FINAL)/tsb.def $(TOP_FROZEN_DEF) | head -6; \
	  echo "FAIL  top-frozen  $(TOP_FROZEN_DEF) differs from revision B's $(REVB_TOP_FINAL)/tsb.def"; exit 1; fi

# PICTURES
# The ECO'd lane and the region of the change, with the used spares in red.
ECO_PICTURES = runs/tsb_lane_eco.png runs/tsb_lane_eco_region.png

.PHONY: eco-images
eco-images: $(ECO_PICTURES)

$(ECO_PICTURES) &: $(ECO_FINAL)/tsb_lane.def flow/eco/save_images.tcl flow/eco/save_images.sh
	@mkdir -p $(ECO_DIR)/pictures
	@sed -n 's/^spare \([^ ]*\) .*/\1/p' $(ECO_DIR)/patch/applied.txt > $(ECO_DIR)/pictures/cells.txt
	@IMAGE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" IMAGE_DEF=$(ECO_FINAL)/tsb_lane.def \
	  IMAGE_NEW_CELLS=$(ECO_DIR)/pictures/cells.txt IMAGE_MARGIN_UM=4 \
	  IMAGE_RESOLUTION=0.1 IMAGE_REGION_RESOLUTION=0.02 IMAGE_WORK_DIR=$(ECO_DIR)/pictures \
	  IMAGE_PNG=runs/tsb_lane_eco.png IMAGE_REGION_PNG=runs/tsb_lane_eco_region.png \
	  flow/eco/save_images.sh > $(ECO_DIR)/pictures/pictures.log 2>&1 || { tail -20 $(ECO_DIR)/pictures/pictures.log; exit 1; }
	@ls -s $(ECO_PICTURES)

# Any other target on the ECO'd hierarchy, as in make eco-check-clocks.
eco-%: $(TOP_ECO_FINAL)/6_final.gds eco-signoff-links
	@$(MAKE) --no-print-directory $* $(ECO_SETTINGS)

# The sign-off's figures of revision B's lane and of the ECO'd lane side by
# side, for the run record.
.PHONY: eco-table
eco-table:
	@python3 scripts/reports/eco_table.py build/signoff/tsb_lane/report.json $(ECO_SIGNOFF)/report.json
