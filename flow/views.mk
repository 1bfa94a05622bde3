ifndef content_stamp
$(error flow/views.mk reads the settings and stamps of the Makefile, so include it at its end)
endif

TOP_VIEWS     ?= $(TOP_DIR)/views
TOP_VIEWS_SDC ?= constraints/tsb_1250.views.sdc
VIEW_CORNERS   = slow typical fast

.PHONY: views top-views mode-views top-mode-views model-figures

$(eval $(call content_stamp,views,$(call sdc_closure,$(LANE_VIEWS_SDC)) flow/block_views.tcl))

# LANE VIEWS
# Each corner is written in a session of its own from the routed lane.
# $(call lane_view,corner,libraries,database,parasitics,folder)
lane_view = VIEW_NAME=tsb_lane VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DB=$(3) VIEW_SPEF=$(4) \
  VIEW_SDC=$(LANE_VIEWS_SDC) VIEW_DIR=$(5) \
  $(layout_shell) flow/block_views.tcl > $(5)/$(1).log 2>&1 || { tail -20 $(5)/$(1).log; exit 1; }

views: $(LANE_VIEWS)/tsb_lane_slow.lib

$(LANE_VIEWS)/tsb_lane_slow.lib: $(LANE_RESULTS)/6_final.gds $(call stamp,views)
	@echo "views: tsb_lane, routed"
	@mkdir -p $(LANE_VIEWS)
	@$(call lane_view,slow,$(SLOW_CELL_LIBS),$(LANE_RESULTS)/6_final.odb,$(LANE_RESULTS)/6_final.spef,$(LANE_VIEWS))
	@$(call lane_view,typical,$(TYPICAL_CELL_LIBS),$(LANE_RESULTS)/6_final.odb,$(LANE_RESULTS)/6_final.spef,$(LANE_VIEWS))
	@$(call lane_view,fast,$(FAST_CELL_LIBS),$(LANE_RESULTS)/6_final.odb,$(LANE_RESULTS)/6_final.spef,$(LANE_VIEWS))

# The slow lane view comes from the session that writes the LEF, so the LEF
# stands for it. The slow view's own rule would redo all three views after
# any change to the constraints.
LANE_VIEW_FILES = $(LANE_VIEWS)/tsb_lane.lef $(LANE_VIEWS)/tsb_lane_typical.lib $(LANE_VIEWS)/tsb_lane_fast.lib

$(LANE_VIEW_FILES) &:
	@$(MAKE) --no-print-directory views $(LAYOUT_KEEP)

# TOP VIEWS
# The top as one block, written from the routed top in one session a corner,
# with the lanes read through their own views.
$(eval $(call content_stamp,top_views,$(call sdc_closure,$(TOP_VIEWS_SDC)) flow/block_views.tcl))

# $(call top_view,corner,libraries)
top_view = VIEW_NAME=tsb VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DB=$(TOP_RESULTS)/6_final.odb \
  VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP_VIEWS_SDC) VIEW_DIR=$(TOP_VIEWS) \
  $(layout_shell) flow/block_views.tcl > $(TOP_VIEWS)/$(1).log 2>&1 || { tail -20 $(TOP_VIEWS)/$(1).log; exit 1; }

TOP_VIEW_FILES = $(TOP_VIEWS)/tsb.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/tsb_$(corner).lib)

top-views: $(TOP_VIEW_FILES)

$(TOP_VIEW_FILES) &: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(LANE_VIEW_FILES) $(call stamp,top_views)
	@echo "views: tsb, routed"
	@mkdir -p $(TOP_VIEWS)
	@$(call top_view,slow,$(call top_libs,SLOW,$(LANE_VIEWS),slow))
	@$(call top_view,typical,$(call top_libs,TYPICAL,$(LANE_VIEWS),typical))
	@$(call top_view,fast,$(call top_libs,FAST,$(LANE_VIEWS),fast))

# VIEWS FOR EACH MODE
# Each level gets a view of each mode at each corner, beside the functional
# views above, from the mode's own constraints. Each takes the mode into its
# name (tsb_lane_shift_slow.lib). The rules read the routed databases as they
# stand.
VIEW_MODES = func shift
LANE_MODE_SDC_func   = $(LANE_VIEWS_SDC)
LANE_MODE_SDC_shift ?= constraints/tsb_lane.shift_views.sdc
TOP_MODE_SDC_func    = $(TOP_VIEWS_SDC)
TOP_MODE_SDC_shift  ?= constraints/tsb.shift_views.sdc

mode_views = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(mode)_$(corner).lib))
LANE_MODE_VIEW_FILES = $(call mode_views,$(LANE_VIEWS),tsb_lane)
TOP_MODE_VIEW_FILES  = $(call mode_views,$(TOP_VIEWS),tsb)

# The sign-off command takes one view of the lane a corner for both modes.
# The merged view holds the arcs of both, each one that differs under a
# condition on scan_en, which the case analysis of each mode selects.
LANE_MERGED_VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/tsb_lane_modes_$(corner).lib)

mode-views: $(LANE_MODE_VIEW_FILES) $(LANE_MERGED_VIEW_FILES)
top-mode-views: $(TOP_MODE_VIEW_FILES)
views: mode-views
top-views: top-mode-views

$(eval $(call content_stamp,lane_mode_views,$(call sdc_closure,$(LANE_MODE_SDC_func) $(LANE_MODE_SDC_shift)) flow/block_views.tcl))
$(eval $(call content_stamp,top_mode_views,$(call sdc_closure,$(TOP_MODE_SDC_func) $(TOP_MODE_SDC_shift)) flow/block_views.tcl))
view_label_func       = func mode
view_label_shift      = shift mode
view_stamp_lane_func  = lane_mode_views
view_stamp_lane_shift = lane_mode_views
view_stamp_top_func   = top_mode_views
view_stamp_top_shift  = top_mode_views

# $(call lane_mode_view,mode,corner,libraries)
lane_mode_view = VIEW_NAME=tsb_lane VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(3)" \
  VIEW_DB=$(LANE_RESULTS)/6_final.odb VIEW_SPEF=$(LANE_RESULTS)/6_final.spef \
  VIEW_SDC=$(LANE_MODE_SDC_$(1)) VIEW_DIR=$(LANE_VIEWS) $(layout_shell) flow/block_views.tcl \
  > $(LANE_VIEWS)/$(1)_$(2).log 2>&1 || { tail -20 $(LANE_VIEWS)/$(1)_$(2).log; exit 1; }

# $(call top_mode_view,mode,corner,libraries)
top_mode_view = VIEW_NAME=tsb VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(3)" \
  VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
  VIEW_SDC=$(TOP_MODE_SDC_$(1)) VIEW_DIR=$(TOP_VIEWS) $(layout_shell) flow/block_views.tcl \
  > $(TOP_VIEWS)/$(1)_$(2).log 2>&1 || { tail -20 $(TOP_VIEWS)/$(1)_$(2).log; exit 1; }

# The top's view of a mode reads the lane's view of the same mode and corner.
# $(call mode_view_rules,mode,corner,CORNER)
define mode_view_rules
$(LANE_VIEWS)/tsb_lane_$(1)_$(2).lib: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef \
  $(call stamp,$(view_stamp_lane_$(1)))
	@echo "views: tsb_lane, $(view_label_$(1)), $(2)"
	@mkdir -p $(LANE_VIEWS)
	@$$(call lane_mode_view,$(1),$(2),$$($(3)_CELL_LIBS))

$(TOP_VIEWS)/tsb_$(1)_$(2).lib: $(LANE_VIEWS)/tsb_lane_$(1)_$(2).lib $(TOP_RESULTS)/6_final.odb \
  $(TOP_RESULTS)/6_final.spef $(call stamp,$(view_stamp_top_$(1)))
	@echo "views: tsb, $(view_label_$(1)), $(2)"
	@mkdir -p $(TOP_VIEWS)
	@$$(call top_mode_view,$(1),$(2),$$(call top_libs,$(3),$(LANE_VIEWS),$(1)_$(2)))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call mode_view_rules,$(mode),$(corner),$(shell echo $(corner) | tr a-z A-Z)))))

$(LANE_VIEWS)/tsb_lane_modes_%.lib: $(LANE_VIEWS)/tsb_lane_func_%.lib $(LANE_VIEWS)/tsb_lane_shift_%.lib \
  scripts/models/merge_modes.py
	@echo "views: tsb_lane, both modes, $*"
	@python3 scripts/models/merge_modes.py --pin scan_en --library tsb_lane_modes_$* \
	  --output $@ $(LANE_VIEWS)/tsb_lane_func_$*.lib $(LANE_VIEWS)/tsb_lane_shift_$*.lib

# VIEWS OF THE 1,125 MHZ GRADE
# The views above are written at 800 ps, as the layout is. The functional
# views of the 1,125 MHz grade come from that grade's own constraints in
# sessions of their own, named func_1125 in place of func. Shift mode is one
# set of constraints for both grades, so its views serve both.
LANE_MODE_SDC_func_1125 ?= constraints/tsb_lane.views.sdc
TOP_MODE_SDC_func_1125  ?= constraints/tsb.views.sdc
view_label_func_1125      = func mode at 1,125 MHz
view_stamp_lane_func_1125 = lane_views_1125
view_stamp_top_func_1125  = top_views_1125

$(eval $(call content_stamp,lane_views_1125,$(call sdc_closure,$(LANE_MODE_SDC_func_1125)) flow/block_views.tcl))
$(eval $(call content_stamp,top_views_1125,$(call sdc_closure,$(TOP_MODE_SDC_func_1125)) flow/block_views.tcl))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call mode_view_rules,func_1125,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

LANE_GRADE_VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/tsb_lane_func_1125_$(corner).lib \
  $(LANE_VIEWS)/tsb_lane_modes_1125_$(corner).lib)
TOP_GRADE_VIEW_FILES  = $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/tsb_func_1125_$(corner).lib)

.PHONY: grade-views top-grade-views
grade-views: $(LANE_GRADE_VIEW_FILES)
top-grade-views: $(TOP_GRADE_VIEW_FILES)
views: grade-views
top-views: top-grade-views

define grade_merge_rule
$(LANE_VIEWS)/tsb_lane_modes_1125_$(1).lib: $(LANE_VIEWS)/tsb_lane_func_1125_$(1).lib \
  $(LANE_VIEWS)/tsb_lane_shift_$(1).lib scripts/models/merge_modes.py
	@echo "views: tsb_lane, both modes at 1,125 MHz, $(1)"
	@python3 scripts/models/merge_modes.py --pin scan_en --library tsb_lane_modes_1125_$(1) \
	  --output $$@ $(LANE_VIEWS)/tsb_lane_func_1125_$(1).lib $(LANE_VIEWS)/tsb_lane_shift_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call grade_merge_rule,$(corner))))

# BOUNDARY FIGURES
# Each level and mode read once through its view and once from its routed
# database, at the slow and fast corners, for the table of boundary figures.
MODEL_FIGURES        ?= build/models/figures
MODEL_FIGURE_CORNERS ?= slow fast

# $(call figure_session,level,mode,corner,source,libraries,sdc,view,lef,database)
figure_session = FIGURES_LEVEL=$(1) FIGURES_MODE=$(2) FIGURES_CORNER=$(3) FIGURES_SOURCE=$(4) \
  FIGURES_LIBS="$(5)" FIGURES_SDC=$(6) FIGURES_VIEW=$(7) FIGURES_LEFS="$(KIT_TECH_LEF) $(8)" \
  FIGURES_NETLIST=$(MODEL_FIGURES)/$(1)_boundary.v FIGURES_DB=$(9)/6_final.odb FIGURES_SPEF=$(9)/6_final.spef \
  $(layout_shell) scripts/models/boundary_figures.tcl > $(MODEL_FIGURES)/$(1)_$(2)_$(3)_$(4).log 2>&1 \
  || { tail -20 $(MODEL_FIGURES)/$(1)_$(2)_$(3)_$(4).log; exit 1; }

corner_libs = $($(shell echo $(1) | tr a-z A-Z)_CELL_LIBS)

# $(call level_figures,mode,corner)
level_figures = \
  $(call figure_session,tsb_lane,$(1),$(2),model,$(call corner_libs,$(2)),$(LANE_MODE_SDC_$(1)),$(LANE_VIEWS)/tsb_lane_$(1)_$(2).lib,$(LANE_VIEWS)/tsb_lane.lef,) && \
  $(call figure_session,tsb_lane,$(1),$(2),layout,$(call corner_libs,$(2)),$(LANE_MODE_SDC_$(1)),,,$(LANE_RESULTS)) && \
  $(call figure_session,tsb,$(1),$(2),model,$(call top_libs,$(shell echo $(2) | tr a-z A-Z),$(LANE_VIEWS),$(1)_$(2)),$(TOP_MODE_SDC_$(1)),$(TOP_VIEWS)/tsb_$(1)_$(2).lib,$(TOP_VIEWS)/tsb.lef,) && \
  $(call figure_session,tsb,$(1),$(2),layout,$(call top_libs,$(shell echo $(2) | tr a-z A-Z),$(LANE_VIEWS),$(1)_$(2)),$(TOP_MODE_SDC_$(1)),,,$(TOP_RESULTS))

model-figures: $(MODEL_FIGURES)/boundary.rst

$(MODEL_FIGURES)/boundary.rst: $(LANE_MODE_VIEW_FILES) $(TOP_MODE_VIEW_FILES) $(LANE_VIEWS)/tsb_lane.lef $(TOP_VIEWS)/tsb.lef \
  scripts/models/boundary_figures.tcl scripts/models/boundary_wrapper.py scripts/models/boundary_table.py
	@echo "figures: boundary of both levels, view against layout"
	@mkdir -p $(MODEL_FIGURES)
	@python3 scripts/models/boundary_wrapper.py $(LANE_VIEWS)/tsb_lane_func_slow.lib tsb_lane_boundary $(MODEL_FIGURES)/tsb_lane_boundary.v
	@python3 scripts/models/boundary_wrapper.py $(TOP_VIEWS)/tsb_func_slow.lib tsb_boundary $(MODEL_FIGURES)/tsb_boundary.v
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_FIGURE_CORNERS),$(call level_figures,$(mode),$(corner)) && )) true
	@python3 scripts/models/boundary_table.py $(MODEL_FIGURES) > $@.new && mv $@.new $@ || { rm -f $@.new; exit 1; }
	@cat $@

# CHECKS OF THE MERGED VIEW
# The timer must drop an arc whose condition is false under case analysis,
# on a small block first, then at the routed top: in each mode the top must
# time every endpoint with the merged lane view exactly as with the lane's
# own view of that mode. Both grades' merged sets are checked, each with the
# top's functional constraints of its grade. Shift mode is timed again with
# the 1,125 MHz set, because the arcs that the merge leaves without a
# condition depend on the functional view beside the shift view. MERGED_VIEWS
# names another folder of merged views, such as the wrong ones that the test
# case writes.
MERGED_VIEWS  ?= $(LANE_VIEWS)
MODEL_CHECKS  ?= build/models/checks
MODEL_GRADES   = 1250 1125
TOP_SHIFT_SDC ?= constraints/tsb.shift.sdc
TOP_SIGNOFF_SDC_1250_func  ?= constraints/tsb_1250.func.sdc
TOP_SIGNOFF_SDC_1125_func  ?= $(TOP_FUNC_SDC)
TOP_SIGNOFF_SDC_1250_shift ?= $(TOP_SHIFT_SDC)
TOP_SIGNOFF_SDC_1125_shift ?= $(TOP_SHIFT_SDC)
model_set_1250        = modes
model_set_1125        = modes_1125
model_view_1250_func  = func
model_view_1125_func  = func_1125
model_view_1250_shift = shift
model_view_1125_shift = shift

.PHONY: check-models check-models-faults

# $(call when_arcs,library,log)
when_arcs = WHEN_CASES=tests/cases/models WHEN_LIB=$(1) WHEN_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" \
  WHEN_LIBS="$(TYPICAL_CELL_LIBS)" $(layout_shell) scripts/models/when_arcs.tcl > $(2) 2>&1

# $(call endpoint_session,sdc,corner,lane view,log)
endpoint_session = ENDPOINT_LIBS="$(call corner_libs,$(2)) $(SRAM_LIBS)" ENDPOINT_LANE_VIEW=$(3) \
  ENDPOINT_DB=$(TOP_RESULTS)/6_final.odb ENDPOINT_SPEF=$(TOP_RESULTS)/6_final.spef \
  ENDPOINT_SDC=$(1) $(layout_shell) scripts/models/mode_endpoints.tcl > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }

# The shift session with the shift view serves both grades, so a session
# with a mode's own view runs once a check.
# $(call merged_check,grade,mode,corner)
model_single = $(MODEL_CHECKS)/single_$(model_view_$(1)_$(2))_$(3).log
model_merged = $(MODEL_CHECKS)/merged_$(1)_$(2)_$(3).log
merged_check = $(call endpoint_session,$(TOP_SIGNOFF_SDC_$(1)_$(2)),$(3),$(MERGED_VIEWS)/tsb_lane_$(model_set_$(1))_$(3).lib,$(model_merged)) && \
  { [ -f $(model_single) ] || $(call endpoint_session,$(TOP_SIGNOFF_SDC_$(1)_$(2)),$(3),$(LANE_VIEWS)/tsb_lane_$(model_view_$(1)_$(2))_$(3).lib,$(model_single)); } && \
  echo "$(1) MHz, $(2) mode, $(3):" && \
  { python3 scripts/models/compare_endpoints.py $(model_merged) $(model_single) || failed=1; }

MODEL_VIEW_FILES = $(foreach grade,$(MODEL_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_FIGURE_CORNERS), \
  $(LANE_VIEWS)/tsb_lane_$(model_view_$(grade)_$(mode))_$(corner).lib)))
MODEL_MERGED_FILES = $(foreach grade,$(MODEL_GRADES),$(foreach corner,$(MODEL_FIGURE_CORNERS), \
  $(MERGED_VIEWS)/tsb_lane_$(model_set_$(grade))_$(corner).lib))

check-models: $(sort $(MODEL_VIEW_FILES)) $(MODEL_MERGED_FILES)
	@mkdir -p $(MODEL_CHECKS)
	@rm -f $(MODEL_CHECKS)/merged_*.log $(MODEL_CHECKS)/single_*.log
	@failed=0; \
	if $(call when_arcs,tests/cases/models/when_arcs.lib,$(MODEL_CHECKS)/when_arcs.log); then :; else failed=1; fi; \
	tail -1 $(MODEL_CHECKS)/when_arcs.log; \
	if $(call when_arcs,tests/cases/models/when_arcs_unconditioned.lib,$(MODEL_CHECKS)/when_arcs_unconditioned.log); then \
	  echo "the block without conditions passed, so the test sees nothing"; failed=1; \
	else echo "the block without conditions: $$(tail -1 $(MODEL_CHECKS)/when_arcs_unconditioned.log)"; fi; \
	$(foreach grade,$(MODEL_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_FIGURE_CORNERS), \
	  $(call merged_check,$(grade),$(mode),$(corner)) && ))) \
	[ $$failed = 0 ]

# Both sets with the modes swapped must fail, then the 1,125 MHz set alone
# swapped must fail at 1,125 MHz and pass at 1,250 MHz. A 1,250 MHz file in
# place of a 1,125 MHz one would not do, since the two functional views of
# revision C's lane differ by less than 0.1 fs.
MODEL_FAULTS ?= $(MODEL_CHECKS)_faults

check-models-faults:
	@rm -rf $(MODEL_FAULTS) && mkdir -p $(MODEL_FAULTS)
	@failed=0; \
	for swapped in "1250 1125" 1125; do \
	  case=$(MODEL_FAULTS)/swapped_$$(echo $$swapped | tr ' ' _); \
	  mkdir -p $$case && tests/cases/models/swapped_modes.sh $(LANE_VIEWS) $$case/views "$$swapped" > $$case/views.txt || exit 1; \
	  if $(MAKE) --no-print-directory check-models MERGED_VIEWS=$$case/views MODEL_CHECKS=$$case/checks \
	      $(LAYOUT_KEEP) > $$case/check.txt 2>&1; then \
	    echo "FAULT MISSED: the check passed with the $$swapped MHz sets swapped"; failed=1; continue; fi; \
	  for grade in $(MODEL_GRADES); do \
	    verdicts=$$(awk -v grade=$$grade '/ MHz, .* mode, / { current = $$1 } \
	      /^MERGED VIEW / && current == grade { sub(/:$$/, "", $$3); count[$$3]++ } \
	      END { for (verdict in count) printf " %d %s", count[verdict], verdict }' $$case/check.txt); \
	    case " $$swapped " in *" $$grade "*) expected=FAIL;; *) expected=PASS;; esac; \
	    echo "$$swapped MHz swapped, $$grade MHz set:$$verdicts"; \
	    case "$$verdicts" in *" $$expected"*) ;; *) failed=1;; esac; \
	    [ $$expected = PASS ] && case "$$verdicts" in *FAIL*) failed=1;; esac; \
	  done; \
	done; \
	[ $$failed = 0 ] && echo "FAULT SEEN: each swapped set failed, and the other passed" || \
	  { echo "FAULT MISSED: see $(MODEL_FAULTS)"; exit 1; }
