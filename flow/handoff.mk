ifndef content_stamp
$(error flow/handoff.mk reads the settings and stamps of the Makefile, so include it at its end)
endif

HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK     ?= $(HANDOFF_DIR)-work
HANDOFF_SIGNOFF  ?= build/signoff
HANDOFF_CODE      = scripts/handoff
HANDOFF_LEVELS    = tsb_lane tsb
HANDOFF_USES      = func_1250 func_1125 shift
HANDOFF_GRADES    = 1250 1125
HANDOFF_CORNERS   = slow typical fast

.PHONY: handoff handoff-files handoff-check check-abstracts

handoff: handoff-files

# LAYOUT FILES
# These rules have no prerequisites, so they run only where a file is
# missing. The hand-off takes the layout as it stands and does not start the
# flow again because a stamp has moved since.
$(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef &:
	@rm -f $(TOP_FINAL)/tsb.def
	@$(MAKE) --no-print-directory $(TOP_FINAL)/tsb.def $(LAYOUT_KEEP)

$(LANE_FINAL)/6_final.gds $(LANE_FINAL)/6_final.v $(LANE_FINAL)/6_final.spef &:
	@rm -f $(LANE_FINAL)/tsb_lane.def
	@$(MAKE) --no-print-directory $(LANE_FINAL)/tsb_lane.def $(LAYOUT_KEEP)

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef &:
	@$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.gds $(LAYOUT_KEEP)

$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef &:
	@$(MAKE) --no-print-directory $(LANE_RESULTS)/6_final.gds $(LAYOUT_KEEP)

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

# TIMING MODELS
# The functional models carry their grade in the hand-off name, and the
# copy takes that name as its library name too. The shift models serve both
# grades. Each LEF comes from the session of the slow functional model at
# 1,250 MHz.
# $(call handoff_view,source,copy)
define handoff_view
$(2): $(1)
	@mkdir -p $$(@D)
	@sed '0,/^library *(/s/^library *([^)]*)/library ($(basename $(notdir $(2))))/' $$< > $$@.new
	@grep -q '^library ($(basename $(notdir $(2))))' $$@.new || { echo "$$<: no library name"; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
HANDOFF_FILES += $(2)
endef

handoff_name_1250 = $(subst _func_,_func_1250_,$(subst _modes_,_modes_1250_,$(notdir $(1))))
$(foreach view,$(LANE_MODE_VIEW_FILES) $(LANE_MERGED_VIEW_FILES), \
  $(eval $(call handoff_view,$(view),$(HANDOFF_DIR)/tsb_lane/$(call handoff_name_1250,$(view)))))
$(foreach view,$(TOP_MODE_VIEW_FILES), \
  $(eval $(call handoff_view,$(view),$(HANDOFF_DIR)/tsb/$(call handoff_name_1250,$(view)))))
$(foreach view,$(LANE_GRADE_VIEW_FILES), \
  $(eval $(call handoff_view,$(view),$(HANDOFF_DIR)/tsb_lane/$(notdir $(view)))))
$(foreach view,$(TOP_GRADE_VIEW_FILES), \
  $(eval $(call handoff_view,$(view),$(HANDOFF_DIR)/tsb/$(notdir $(view)))))
$(eval $(call handoff_copy,$(LANE_VIEWS)/tsb_lane.lef,$(HANDOFF_DIR)/tsb_lane/tsb_lane.lef))
$(eval $(call handoff_copy,$(TOP_VIEWS)/tsb.lef,$(HANDOFF_DIR)/tsb/tsb.lef))

# CONSTRAINTS
# One plain file for each level, mode, grade and corner, with every sourced
# file inlined and every value a number. The functional files carry their
# grade in the name (tsb.func_1250.slow.sdc), and the shift files serve both
# grades. The port delays count from clock arrivals that differ by corner,
# so each corner has its own file. Each is written from the routed database
# and parasitics of its level, with the top reading the lane's hand-off
# model of the same mode, grade and corner.
handoff_cells_slow    = $(SLOW_CELL_LIBS)
handoff_cells_typical = $(TYPICAL_CELL_LIBS)
handoff_cells_fast    = $(FAST_CELL_LIBS)
handoff_db_tsb_lane   = $(LANE_RESULTS)/6_final.odb
handoff_db_tsb        = $(TOP_RESULTS)/6_final.odb
handoff_sdc_func_1250 = constraints/$(1)_1250.func.sdc
handoff_sdc_func_1125 = constraints/$(1).func.sdc
handoff_sdc_shift     = constraints/$(1).shift.sdc
handoff_mode          = $(firstword $(subst _, ,$(1)))

# $(call handoff_block_LEVEL,use,corner)
handoff_block_tsb_lane =
handoff_block_tsb      = $(HANDOFF_DIR)/tsb_lane/tsb_lane_$(1)_$(2).lib
# $(call handoff_libs,level,use,corner)
handoff_libs = $(handoff_cells_$(3)) $(if $(filter tsb,$(1)),$(SRAM_LIBS) $(call handoff_block_tsb,$(2),$(3)))

# $(call handoff_sdc,level,use,corner)
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $(handoff_db_$(1)) $(subst .odb,.spef,$(handoff_db_$(1))) \
  $(call sdc_closure,$(call handoff_sdc_$(2),$(1))) $(HANDOFF_CODE)/resolve_sdc.tcl $(call handoff_block_$(1),$(2),$(3))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/constraints
	@RESOLVE_LEVEL=$(1) RESOLVE_MODE=$(call handoff_mode,$(2)) RESOLVE_SDC=$(call handoff_sdc_$(2),$(1)) \
	  RESOLVE_CORNER=$(3) RESOLVE_LIBS="$(call handoff_libs,$(1),$(2),$(3))" \
	  RESOLVE_DB=$(handoff_db_$(1)) RESOLVE_SPEF=$(subst .odb,.spef,$(handoff_db_$(1))) RESOLVE_OUT=$$@ \
	  $(check_timer) $(HANDOFF_CODE)/resolve_sdc.tcl > $(HANDOFF_WORK)/constraints/$(1).$(2).$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/constraints/$(1).$(2).$(3).log; rm -f $$@; exit 1; }
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach use,$(HANDOFF_USES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,$(level),$(use),$(corner))))))

# The lanes' crossing exceptions, for flat timing of the block after the
# top's file. They name clocks only, so the project's file is plain as it is.
$(eval $(call handoff_copy,constraints/crossings.sdc,$(HANDOFF_DIR)/tsb/tsb.crossings.sdc))

# CAPTURE TABLES
# Each grade's table is made afresh from the layout's flat timing at that
# grade, so the hand-off never carries one of an older layout.
define handoff_capture
$(HANDOFF_DIR)/capture_table_$(1).rst: FORCE
	@$(MAKE) --no-print-directory check-capture CHECK_GRADE=$(1) CHECKS_DIR=$(call checks_dir,$(1)) $(LAYOUT_KEEP)
	@mkdir -p $$(@D)
	@cp $(call checks_dir,$(1))/capture_table.rst $$@
HANDOFF_FILES += $(HANDOFF_DIR)/capture_table_$(1).rst
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_capture,$(grade))))

# SPARE CELLS
# Each level's spare cells with their places, from the final DEF.
define handoff_spares
$(HANDOFF_DIR)/$(1)/$(1).spares.tsv: $(handoff_final_$(1))/$(1).def $(HANDOFF_CODE)/spare_cells.py
	@mkdir -p $$(@D)
	@python3 $(HANDOFF_CODE)/spare_cells.py $(1) $$< > $$@ || { rm -f $$@; exit 1; }
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1).spares.tsv
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spares,$(level))))

# HAND-OFF
# A file of an earlier hand-off that this one no longer holds is removed, so
# that the checksums cover this hand-off alone.
# HANDOFF_EXTRA names further files that a caller's rules make.
HANDOFF_EXTRA ?=
HANDOFF_FILES += $(HANDOFF_EXTRA)

handoff-files: $(HANDOFF_FILES)
	@rm -f $(filter-out $(HANDOFF_FILES),$(shell find $(HANDOFF_DIR) -type f ! -name SHA256SUMS))
	@find $(HANDOFF_DIR) -type d -empty -delete
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && find . -type f | sort | xargs du -h

# PLAIN SESSIONS
# Each hand-off SDC is read with the hand-off netlist and parasitics in a
# session that has nothing of the project or of sign-off, at SS and FF.
# HANDOFF_CHECK_EDITS names further SDC files to read after each one, as the
# cases in tests/cases/handoff do. The sessions always run, so that such a
# file is never skipped.
HANDOFF_CHECK_EDITS ?=
HANDOFF_CHECK_CORNERS = slow fast

# Each file is compared with the sign-off of its grade's configuration, and
# a shift file with both.
handoff_configs_func_1250 = $(1)_1250
handoff_configs_func_1125 = $(1)
handoff_configs_shift     = $(1)_1250 $(1)

# $(call handoff_plain,level,use,corner)
define handoff_plain
$(HANDOFF_WORK)/plain/$(1).$(2).$(3).tsv: FORCE $(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1).spef $(call handoff_block_$(1),$(2),$(3)) $(HANDOFF_CODE)/plain_session.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@PLAIN_LEVEL=$(1) PLAIN_MODE=$(call handoff_mode,$(2)) PLAIN_CORNER=$(3) \
	  PLAIN_LIBS="$(call handoff_libs,$(1),$(2),$(3))" \
	  PLAIN_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v PLAIN_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  PLAIN_SDC="$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF_CHECK_EDITS)" PLAIN_RESULT=$$@ \
	  $(check_timer) $(HANDOFF_CODE)/plain_session.tcl > $(HANDOFF_WORK)/plain/$(1).$(2).$(3).log 2>&1 \
	  || { grep -E "Error|WARNING" $(HANDOFF_WORK)/plain/$(1).$(2).$(3).log | tail -20; exit 1; }
HANDOFF_PLAIN += $(HANDOFF_WORK)/plain/$(1).$(2).$(3).tsv
HANDOFF_COMPARE += $(foreach config,$(call handoff_configs_$(2),$(1)),$(config)=$(HANDOFF_WORK)/plain/$(1).$(2).$(3).tsv)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach use,$(HANDOFF_USES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  $(eval $(call handoff_plain,$(level),$(use),$(corner))))))

handoff-check: $(HANDOFF_PLAIN)
	@HANDOFF_DEF_tsb=$(handoff_def_tsb) HANDOFF_DEF_tsb_lane=$(handoff_def_tsb_lane) \
	  python3 $(HANDOFF_CODE)/slack_table.py $(HANDOFF_SIGNOFF) $(HANDOFF_COMPARE) > $(HANDOFF_WORK)/plain/slack_table.rst
	@cat $(HANDOFF_WORK)/plain/slack_table.rst

# MODELS OF BOTH GRADES
# Each functional model of the hand-off beside its model of the other grade.
# The table says where they differ, and differences are no failure.
HANDOFF_GRADE_PAIRS = $(foreach model,tsb_lane/tsb_lane_func tsb_lane/tsb_lane_modes tsb/tsb_func, \
  $(foreach corner,$(VIEW_CORNERS), \
    $(HANDOFF_DIR)/$(model)_1250_$(corner).lib $(HANDOFF_DIR)/$(model)_1125_$(corner).lib))

.PHONY: compare-grade-models
compare-grade-models: $(HANDOFF_GRADE_PAIRS) $(HANDOFF_CODE)/compare_grades.py
	@mkdir -p $(HANDOFF_WORK)
	@python3 $(HANDOFF_CODE)/compare_grades.py $(HANDOFF_GRADE_PAIRS) > $(HANDOFF_WORK)/grade_models.rst.new
	@mv $(HANDOFF_WORK)/grade_models.rst.new $(HANDOFF_WORK)/grade_models.rst
	@cat $(HANDOFF_WORK)/grade_models.rst

# ABSTRACTS
# Each hand-off LEF against its level's DEF and the planned pins and
# supplies. The DEF is read where it lies and is no prerequisite, so that
# the check never starts the layout.
HANDOFF_ABSTRACTS    ?= $(HANDOFF_LEVELS)
HANDOFF_LEF_tsb_lane ?= $(HANDOFF_DIR)/tsb_lane/tsb_lane.lef
HANDOFF_LEF_tsb      ?= $(HANDOFF_DIR)/tsb/tsb.lef
handoff_def_tsb_lane  = $(LANE_FINAL)/tsb_lane.def
handoff_def_tsb       = $(TOP_FINAL)/tsb.def

check-abstracts: $(foreach level,$(HANDOFF_ABSTRACTS),$(HANDOFF_LEF_$(level)))
	@status=0; \
	$(foreach level,$(HANDOFF_ABSTRACTS),python3 $(HANDOFF_CODE)/check_abstract.py --level $(level) \
	  --lef $(HANDOFF_LEF_$(level)) --def $(handoff_def_$(level)) || status=1;) \
	exit $$status
