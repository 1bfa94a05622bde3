ifndef content_stamp
$(error flow/handoff.mk reads the settings and stamps of the Makefile, so include it at its end)
endif

HANDOFF_DIR   ?= build/handoff
TOP_VIEWS      = $(TOP_DIR)/views
TOP_VIEWS_SDC ?= constraints/tsb.views.sdc
VIEW_CORNERS   = slow typical fast

.PHONY: handoff top-views

# LAYOUT FILES
# These rules have no prerequisites, so they run only where a file is
# missing. The hand-off takes the layout as it stands and does not start the
# flow again because a stamp has moved since.
$(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef &:
	@rm -f $(TOP_FINAL)/tsb.def
	@$(MAKE) --no-print-directory $(TOP_FINAL)/tsb.def

$(LANE_FINAL)/6_final.gds $(LANE_FINAL)/6_final.v $(LANE_FINAL)/6_final.spef &:
	@rm -f $(LANE_FINAL)/tsb_lane.def
	@$(MAKE) --no-print-directory $(LANE_FINAL)/tsb_lane.def

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef &:
	@$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.gds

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

# COPIES
# Every file takes the name of its level, as the chip's own flow reads it.
# $(call handoff_copy,source,copy)
define handoff_copy
$(2): $(1)
	@mkdir -p $$(@D)
	@cp $$< $$@
HANDOFF_FILES += $(2)
endef

handoff_final_tsb      = $(TOP_FINAL)
handoff_final_tsb_lane = $(LANE_FINAL)
$(foreach level,tsb tsb_lane,$(foreach type,gds v spef, \
  $(eval $(call handoff_copy,$(handoff_final_$(level))/6_final.$(type),$(HANDOFF_DIR)/$(level)/$(level).$(type)))))

$(foreach view,tsb.lef $(foreach corner,$(VIEW_CORNERS),tsb_$(corner).lib), \
  $(eval $(call handoff_copy,$(TOP_VIEWS)/$(view),$(HANDOFF_DIR)/tsb/$(view))))

HANDOFF_LANE_VIEWS = $(addprefix $(HANDOFF_DIR)/tsb_lane/,tsb_lane.lef $(foreach corner,$(VIEW_CORNERS),tsb_lane_$(corner).lib))
HANDOFF_FILES += $(HANDOFF_LANE_VIEWS)

$(HANDOFF_LANE_VIEWS) &: $(LANE_VIEW_FILES)
	@mkdir -p $(HANDOFF_DIR)/tsb_lane
	@cp $(LANE_VIEWS)/tsb_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/tsb_lane_$(corner).lib) $(HANDOFF_DIR)/tsb_lane

# CONSTRAINTS
# Both modes at both levels, with the project files that they source. They
# keep their relative paths and are read from the hand-off folder.
HANDOFF_MODE_SDC := $(sort $(wildcard constraints/*.func.sdc constraints/*.shift.sdc))
HANDOFF_SDC := $(sort $(HANDOFF_MODE_SDC) $(call sdc_sources,$(HANDOFF_MODE_SDC) $(call sdc_sources,$(HANDOFF_MODE_SDC))))

$(foreach sdc,$(HANDOFF_SDC),$(eval $(call handoff_copy,$(sdc),$(HANDOFF_DIR)/$(sdc))))

# HAND-OFF
handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && find . -type f | sort | xargs du -h
