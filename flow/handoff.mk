ifndef content_stamp
$(error flow/handoff.mk reads the settings and stamps of the Makefile, so include it at its end)
endif

HANDOFF_DIR   ?= build/handoff

.PHONY: handoff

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
