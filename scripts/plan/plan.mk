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
