ifndef content_stamp
$(error flow/views.mk reads the settings and stamps of the Makefile, so include it at its end)
endif

TOP_VIEWS      = $(TOP_DIR)/views
TOP_VIEWS_SDC ?= constraints/tsb.views.sdc
VIEW_CORNERS   = slow typical fast

.PHONY: views top-views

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
	@$(MAKE) --no-print-directory views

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

