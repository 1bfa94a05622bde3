# FIGURES OF THE PLAN
# Endpoints by class, from the flat hierarchy of a routed build. CLASSES_BUILD
# names the build folder, CLASSES_GRADE the constraints, and the table goes to
# CLASSES_DIR with one file for each corner.
CLASSES_BUILD  ?= build
CLASSES_GRADE  ?= 1250
CLASSES_MARGIN ?= 0
CLASSES_DIR    ?= build/plan/classes_$(CLASSES_GRADE)
CLASSES_SDC     = constraints/tsb$(if $(filter 1125,$(CLASSES_GRADE)),,_$(CLASSES_GRADE)).func.sdc constraints/crossings.sdc
classes_libs_SS = $(SLOW_CELL_LIBS) $(SRAM_LIBS)
classes_libs_FF = $(FAST_CELL_LIBS) $(SRAM_LIBS)

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASSES_DIR)
	@for corner in SS FF; do \
	  echo "endpoints by class: $(CLASSES_BUILD), $$corner, grade $(CLASSES_GRADE)"; \
	  libs="$$( [ $$corner = SS ] && echo '$(classes_libs_SS)' || echo '$(classes_libs_FF)' )"; \
	  CLASSES_LIBS="$$libs" CLASSES_MARGIN=$(CLASSES_MARGIN) CLASSES_SDC="$(CLASSES_SDC)" \
	    CLASSES_LANE_NETLIST=$(CLASSES_BUILD)/tsb_lane/final/6_final.v CLASSES_TOP_NETLIST=$(CLASSES_BUILD)/tsb/final/6_final.v \
	    CLASSES_LANE_SPEF=$(CLASSES_BUILD)/tsb_lane/final/6_final.spef CLASSES_TOP_SPEF=$(CLASSES_BUILD)/tsb/final/6_final.spef \
	    CLASSES_OUT=$(CLASSES_DIR)/$$corner.tsv $(check_timer) scripts/plan/timing_classes.tcl \
	    > $(CLASSES_DIR)/$$corner.log 2>&1 || { tail -20 $(CLASSES_DIR)/$$corner.log; exit 1; }; \
	  grep -E "endpoints under|^worst" $(CLASSES_DIR)/$$corner.log; \
	done

# The table of both lists, for the run record.
CLASSES_TITLE ?= Endpoints by class
CLASSES_TABLE ?= $(CLASSES_DIR)/classes.rst
CLASSES_NOTE  ?= Endpoints of $(CLASSES_BUILD) timed flat with the constraints of the $(CLASSES_GRADE) grade: setup at SS, hold at FF.

.PHONY: timing-classes-table
timing-classes-table:
	@python3 scripts/plan/timing_classes.py --title "$(CLASSES_TITLE)" --note "$(CLASSES_NOTE)" --margin 25 \
	  $(CLASSES_DIR)/SS.tsv $(CLASSES_DIR)/FF.tsv > $(CLASSES_TABLE).new && mv $(CLASSES_TABLE).new $(CLASSES_TABLE) \
	  || { rm -f $(CLASSES_TABLE).new; exit 1; }
	@echo "$(CLASSES_TABLE)"

# CAPTURE PATHS
# The worst capture lines of release 2.0, stage by stage, in the flat
# functional sessions of the checks. Each request is line:edge:check.
CAPTURE_LINES ?= rx_data0[11]:fall:setup rx_data2[0]:rise:hold
CAPTURE_DIR   ?= build/plan
CAPTURE_TABLE ?= $(CAPTURE_DIR)/capture_paths.rst

.PHONY: capture-paths capture-paths-faults
capture-paths: $(filter $(CHECKS_DIR)/flat/func_%,$(CHECK_FLAT))
	@mkdir -p $(CAPTURE_DIR)/capture_paths
	@for corner in $(CHECK_CORNERS); do \
	  echo "capture paths: $$corner"; \
	  libs="$$( [ $$corner = SS ] && echo '$(check_cells_SS) $(SRAM_LIBS)' || echo '$(check_cells_FF) $(SRAM_LIBS)' )"; \
	  lane_spef="$$( [ $$corner = SS ] && echo $(CHECK_LANE_SPEF_SS) || echo $(CHECK_LANE_SPEF_FF) )"; \
	  top_spef="$$( [ $$corner = SS ] && echo $(CHECK_TOP_SPEF_SS) || echo $(CHECK_TOP_SPEF_FF) )"; \
	  CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	    CHECK_LANE_SPEF=$$lane_spef CHECK_TOP_SPEF=$$top_spef CHECK_SDC="$(call check_flat_sdc,func)" CHECK_EDITS=$(CHECK_EDITS) \
	    CAPTURE_SDC_FILES="$(call sdc_closure,$(call check_flat_sdc,func))" CAPTURE_LINES='$(CAPTURE_LINES)' \
	    CAPTURE_CHECK_TABLE=$(CHECKS_DIR)/flat/func_$$corner/capture.tsv CAPTURE_OUT=$(CAPTURE_DIR)/capture_paths/$$corner.rst \
	    $(check_timer) scripts/plan/capture_paths.tcl > $(CAPTURE_DIR)/capture_paths/$$corner.log 2>&1 \
	    || { tail -20 $(CAPTURE_DIR)/capture_paths/$$corner.log; exit 1; }; \
	  grep "^capture path:" $(CAPTURE_DIR)/capture_paths/$$corner.log; \
	done
	@{ echo "Capture paths"; echo "============="; echo; \
	  echo "Timed flat on $(CHECK_TOP_NETLIST) and $(CHECK_LANE_NETLIST), with their parasitics."; echo; \
	  cat $(foreach corner,$(CHECK_CORNERS),$(CAPTURE_DIR)/capture_paths/$(corner).rst); } > $(CAPTURE_TABLE)
	@echo "Table written to $(CAPTURE_TABLE)"

# A source latency on the link clock lies outside every stage, so the table
# must refuse it.
capture-paths-faults:
	@if $(MAKE) --no-print-directory capture-paths CHECK_CORNERS=SS CHECK_EDITS=tests/cases/plan/source_latency.tcl \
	  CHECKS_DIR=$(CAPTURE_DIR)/faults/checks CAPTURE_DIR=$(CAPTURE_DIR)/faults > /dev/null 2>&1; then \
	  echo "FAULT MISSED: a source latency on rx_clk0 passed"; exit 1; \
	else echo "FAULT SEEN: a source latency on rx_clk0 failed"; fi

# LANE CAPTURE FLOPS ALONE
# The lane's capture D pins timed on the lane alone, in each mode and at
# each corner, from the netlist and parasitics that the checks read.
LANE_CAPTURE_SDC_func  ?= constraints/tsb_lane$(if $(filter 1125,$(CHECK_GRADE)),,_$(CHECK_GRADE)).func.sdc
LANE_CAPTURE_SDC_shift ?= constraints/tsb_lane.shift.sdc

.PHONY: lane-capture-hold
lane-capture-hold:
	@mkdir -p $(CAPTURE_DIR)/lane_capture
	@for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  libs="$$( [ $$corner = SS ] && echo '$(check_cells_SS)' || echo '$(check_cells_FF)' )"; \
	  spef="$$( [ $$corner = SS ] && echo $(CHECK_LANE_SPEF_SS) || echo $(CHECK_LANE_SPEF_FF) )"; \
	  sdc="$$( [ $$mode = func ] && echo $(LANE_CAPTURE_SDC_func) || echo $(LANE_CAPTURE_SDC_shift) )"; \
	  LANE_MODE=$$mode LANE_CORNER=$$corner LANE_LIBS="$$libs" LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	    LANE_SPEF=$$spef LANE_SDC=$$sdc $(check_timer) scripts/plan/lane_capture_hold.tcl \
	    > $(CAPTURE_DIR)/lane_capture/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(CAPTURE_DIR)/lane_capture/$${mode}_$$corner.log; exit 1; }; \
	  grep "^lane capture:" $(CAPTURE_DIR)/lane_capture/$${mode}_$$corner.log; \
	done; done
