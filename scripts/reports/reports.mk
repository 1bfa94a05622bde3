# REPORTS ON THE BUILT LAYOUT
# Run on its own (make -f scripts/reports/reports.mk TARGET) or included
# after the root Makefile's own includes.
ifndef check_timer
include flow/kit.mk
include tools/tools.mk
include tools/checks.mk
endif

REPORTS_CODE  = scripts/reports
REPORTS_DIR  ?= build/reports
level_results = build/$(1)/results/asap7/$(1)/base

.PHONY: check-cell-classes cell-breakdown cell-breakdown-faults drc-draws drc-draws-table drc-draws-faults layout-sums check-sums check-sums-faults \
        mutant-draws mutant-draws-table mutant-draws-faults ir-report ir-lanes ir-lanes-table ir-report-faults

# CELLS BY CLASS
# Each level's routed database, with its synthesis and placement databases
# beside it. BREAKDOWN_EDITS names a script that spoils the routed database
# first, as the cases in tests/cases/reports do; such a run never renews
# the table in runs/.
BREAKDOWN_LEVELS ?= tsb_lane tsb
BREAKDOWN_EDITS  ?=
BREAKDOWN_RUN    ?=
BREAKDOWN_TABLE  ?= $(if $(BREAKDOWN_EDITS),$(REPORTS_DIR)/cell_breakdown.rst,runs/cell_breakdown.rst)

cell-breakdown:
	@mkdir -p $(REPORTS_DIR)
	@for level in $(BREAKDOWN_LEVELS); do \
	  echo "cells by class: $$level"; \
	  results=$(call level_results,$$level); \
	  BREAKDOWN_LEVEL=$$level BREAKDOWN_DB=$$results/6_final.odb \
	  BREAKDOWN_SYNTH_DB=$$results/1_synth.odb BREAKDOWN_PLACED_DB=$$results/3_place.odb \
	  BREAKDOWN_OUT=$(REPORTS_DIR)/cells_$$level.tsv BREAKDOWN_EDITS=$(BREAKDOWN_EDITS) \
	  $(check_timer) $(REPORTS_CODE)/cell_breakdown.tcl > $(REPORTS_DIR)/cells_$$level.log 2>&1 \
	  || { tail -20 $(REPORTS_DIR)/cells_$$level.log; exit 1; }; \
	done
	@BREAKDOWN_RUN="$(BREAKDOWN_RUN)" tclsh $(REPORTS_CODE)/cell_table.tcl $(BREAKDOWN_TABLE) $(foreach level,$(BREAKDOWN_LEVELS),$(REPORTS_DIR)/cells_$(level).tsv)

# CLASS GOALS
# The breakdown of both levels into the build folder, held to the goals.
# CELL_GOALS names another file, as tests/cases/reports/cell_goals_none.txt
# does, which must fail.
CELL_GOALS ?= $(REPORTS_CODE)/cell_goals.txt

check-cell-classes:
	@$(MAKE) --no-print-directory cell-breakdown BREAKDOWN_TABLE=$(REPORTS_DIR)/cell_breakdown.rst
	@tclsh $(REPORTS_CODE)/cell_goals.tcl $(CELL_GOALS) $(foreach level,tsb_lane tsb,$(REPORTS_DIR)/cells_$(level).tsv)

# BAD INPUTS
# Each case spoils the lane's routed database in memory, and the breakdown
# must stop on it with an unclassified cell.
BREAKDOWN_CASES ?= $(wildcard tests/cases/reports/*.tcl)

cell-breakdown-faults:
	@mkdir -p $(REPORTS_DIR)/faults
	@missed=0; \
	for case in $(BREAKDOWN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  log=$(REPORTS_DIR)/faults/$$name.log; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cell-breakdown BREAKDOWN_LEVELS=tsb_lane \
	    BREAKDOWN_EDITS=$$case REPORTS_DIR=$(REPORTS_DIR)/faults/$$name > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "fit no class" $$log; then \
	    echo "caught  $$name: $$(grep -A1 'fit no class' $$log | tail -1 | sed 's/^ *//')"; \
	  else \
	    echo "MISSED  $$name (log in $$log)"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	[ $$missed -eq 0 ]

# DRC DRAWS
# The sign-off command checks a sample of the DRC windows. Each seed draws
# another sample of the same layout, one run at a time, and every draw is
# tabled even when one of them fails. The level's last sign-off run, where
# there is one, stands first in the table with its own draw.
LEVEL           ?= tsb_lane
SEEDS           ?= 11 12 13
DRAWS_DIR       ?= build/drc-draws
DRAWS_CORES     ?= 4
DRAWS_REFERENCE ?= $(wildcard build/signoff/$(LEVEL))
REPORTS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
DRAWS_CELLS     ?=
draw_folders     = $(DRAWS_REFERENCE) $(foreach seed,$(SEEDS),$(DRAWS_DIR)/$(LEVEL)-seed$(seed))

# Recursive make is avoided here, as make -n would then run the draws.
draw_table = $(REPORTS_PYTHON) $(REPORTS_CODE)/drc_draws.py $(if $(DRAWS_CELLS),--cells $(DRAWS_CELLS)) $(LEVEL) $(DRAWS_DIR)/$(LEVEL)-draws.rst $(draw_folders)

drc-draws:
	@failed=0; \
	for seed in $(SEEDS); do \
	  out=$(DRAWS_DIR)/$(LEVEL)-seed$$seed; \
	  echo "drc draw: $(LEVEL), seed $$seed, in $$out"; \
	  mkdir -p $$out; \
	  signoff run signoff/$(LEVEL).toml --only drc --seed $$seed -j $(DRAWS_CORES) --out $$out -v \
	    > $$out.log 2>&1 || failed=1; \
	  tail -1 $$out.log; \
	done; \
	$(draw_table) || failed=1; \
	[ $$failed -eq 0 ]

drc-draws-table:
	@$(draw_table)

# Checksums of the final DEF and GDS of each level, to compare two builds.
layout-sums:
	@$(REPORTS_PYTHON) $(REPORTS_CODE)/layout_sums.py build

# The final DEF and undated GDS of both levels against the release build's
# sums in runs/layout_sums.txt. The bad input changes one
# sum, and the comparison must fail on it.
SUMS_EXPECTED ?= runs/layout_sums.txt

check-sums:
	@failed=0; \
	$(REPORTS_PYTHON) $(REPORTS_CODE)/layout_sums.py --expect $(SUMS_EXPECTED) build || failed=1; \
	[ $$failed -eq 0 ]

check-sums-faults:
	@if $(MAKE) --no-print-directory check-sums SUMS_EXPECTED=tests/cases/reports/layout_sums_changed.txt; then \
	  echo "FAULT MISSED: a changed sum passed"; exit 1; \
	else echo "FAULT SEEN: the changed sum failed"; fi

# A draw rewritten so that one stock rule counts as broken. The table must
# fail on it and give the places of that rule's markers.
DRAWS_FAULT_RULE ?= M4.S.4

drc-draws-faults:
	@scratch=$(DRAWS_DIR)/faults/$(LEVEL)-other-rule; \
	mkdir -p $(DRAWS_DIR)/faults; \
	$(REPORTS_PYTHON) tests/cases/reports/drc_other_rule.py $(firstword $(draw_folders)) $(DRAWS_FAULT_RULE) $$scratch \
	  || exit 1; \
	if $(REPORTS_PYTHON) $(REPORTS_CODE)/drc_draws.py $(LEVEL) $$scratch.rst $$scratch > $$scratch.log 2>&1; then \
	  echo "MISSED  other rule (log in $$scratch.log)"; exit 1; \
	fi; \
	grep -q "$(DRAWS_FAULT_RULE) at" $$scratch.rst || { echo "MISSED  no place given for $(DRAWS_FAULT_RULE)"; exit 1; }; \
	echo "caught  other rule: $$(grep -m1 '$(DRAWS_FAULT_RULE) at' $$scratch.rst | sed 's/^- //')"

# MUTANT DRAWS
# The sign-off's mutant check with further seeds, each draw in a folder of
# its own. DRAW_JOBS draws run at once. The table lists every draw's score and survivors.
DRAW_LEVELS  ?= tsb_lane_1250 tsb_1250
DRAW_SEEDS   ?= 2 3 4 5 6
DRAW_JOBS    ?= 2
DRAW_THREADS ?= 4
DRAW_DIR     ?= build/draws
DRAW_TABLE   ?= runs/mutant_draws.rst

mutant-draws:
	@mkdir -p $(DRAW_DIR)
	@for level in $(DRAW_LEVELS); do for seed in $(DRAW_SEEDS); do echo "$$level $$seed"; done; done | \
	  xargs -P $(DRAW_JOBS) -L 1 sh -c 'signoff run signoff/$$0.toml --only mutants --seed $$1 -j $(DRAW_THREADS) \
	    --out $(DRAW_DIR)/$$0-seed$$1 > $(DRAW_DIR)/$$0-seed$$1.log 2>&1; echo "$$0 seed $$1: $$(tail -n 1 $(DRAW_DIR)/$$0-seed$$1.log)"'
	@$(MAKE) --no-print-directory mutant-draws-table

mutant-draws-table:
	@python3 $(REPORTS_CODE)/mutant_draws.py --out $(DRAW_TABLE) \
	  $(foreach level,$(DRAW_LEVELS),$(foreach seed,$(DRAW_SEEDS),$(level):$(seed):$(DRAW_DIR)/$(level)-seed$(seed)))

mutant-draws-faults:
	@rm -rf $(DRAW_DIR)/faults && mkdir -p $(DRAW_DIR)/faults/bad/mutants
	@cp tests/cases/reports/mutants_bad_verdict.csv $(DRAW_DIR)/faults/bad/mutants/mutants.csv
	@if python3 $(REPORTS_CODE)/mutant_draws.py --out $(DRAW_DIR)/faults/table.rst tsb:9:$(DRAW_DIR)/faults/bad; then \
	  echo "FAULT MISSED: an unknown verdict passed"; exit 1; \
	else echo "FAULT SEEN: the unknown verdict failed"; fi

# IR DROP
# The worst node of each rail, the lanes' share and the drop at their
# supply nodes, read from sign-off folders. The first folder of IR_RUNS is
# the reference of the comparison.
IR_RUNS  ?= build/signoff/tsb_1250
IR_TABLE ?= $(REPORTS_DIR)/ir_report.txt

ir-report:
	@$(REPORTS_PYTHON) $(REPORTS_CODE)/ir_report.py --out $(IR_TABLE) $(IR_RUNS)

# LANE POWER AND THE TOP'S DROP
# Two partial sign-offs of the 1,250 MHz top, one after the other, that
# differ only in the lane report they name: their own grade's and the
# 1,125 MHz one. The copy keeps the configuration's file name, so that the
# run keeps its name, and is never signed off. Each run writes only into
# its own --out folder, which sign-off empties first.
IR_LANES_DIR   ?= build/ir-lanes
IR_LANES_CORES ?= 4
IR_LANES_COPY   = $(IR_LANES_DIR)/configs/lanes1125/tsb_1250.toml

ir-lanes:
	@mkdir -p $(dir $(IR_LANES_COPY))
	@sed 's#^report = "build/signoff/tsb_lane_1250/report.json"#report = "build/signoff/tsb_lane/report.json"#' \
	  signoff/tsb_1250.toml > $(IR_LANES_COPY)
	@[ "$$(diff signoff/tsb_1250.toml $(IR_LANES_COPY) | grep -c '^[<>]')" -eq 2 ] \
	  || { echo "ir-lanes: the copy must differ from signoff/tsb_1250.toml in its lane report alone"; exit 1; }
	@failed=0; \
	for run in lanes1250:signoff/tsb_1250.toml lanes1125:$(IR_LANES_COPY); do \
	  out=$(IR_LANES_DIR)/$${run%%:*}; \
	  echo "ir: $${run#*:} into $$out"; \
	  signoff run $${run#*:} --only ir -j $(IR_LANES_CORES) --out $$out -v > $$out.log 2>&1 || failed=1; \
	  tail -1 $$out.log; \
	done; \
	$(REPORTS_PYTHON) $(REPORTS_CODE)/ir_report.py --out $(IR_LANES_DIR)/ir_lanes.txt \
	  $(IR_LANES_DIR)/lanes1250 $(IR_LANES_DIR)/lanes1125 || failed=1; \
	[ $$failed -eq 0 ]

ir-lanes-table:
	@$(REPORTS_PYTHON) $(REPORTS_CODE)/ir_report.py --out $(IR_LANES_DIR)/ir_lanes.txt \
	  $(IR_LANES_DIR)/lanes1250 $(IR_LANES_DIR)/lanes1125

# BAD IR INPUTS
# Copies of a sign-off folder, each spoiled in one way: a voltage line that
# does not read, a node deeper than the report's worst, and a missing
# current file. The report must stop on each.
IR_FAULT_RUN ?= build/signoff/tsb_1250
IR_FAULTS    ?= $(REPORTS_DIR)/ir-faults

ir-report-faults:
	@missed=0; \
	for case in bad_line deeper_node no_current; do \
	  copy=$(IR_FAULTS)/$$case; \
	  rm -rf $$copy && mkdir -p $$copy/ir $$copy/layout; \
	  for file in report.json layout/export.tcl layout/final.def $$(cd $(IR_FAULT_RUN) && ls ir/*.tcl ir/*.csv); do \
	    ln -s $(abspath $(IR_FAULT_RUN))/$$file $$copy/$$file; \
	  done; \
	  case $$case in \
	    bad_line|deeper_node) rm $$copy/ir/VDD.voltage.csv; \
	      cat $(IR_FAULT_RUN)/ir/VDD.voltage.csv tests/cases/reports/ir_voltage_$$case.csv > $$copy/ir/VDD.voltage.csv ;; \
	    no_current) rm $$copy/ir/VSS.current.csv ;; \
	  esac; \
	  if $(REPORTS_PYTHON) $(REPORTS_CODE)/ir_report.py $$copy > $$copy.log 2>&1; then \
	    echo "MISSED  $$case (log in $$copy.log)"; missed=$$((missed + 1)); \
	  else echo "caught  $$case: $$(tail -1 $$copy.log)"; fi; \
	done; \
	[ $$missed -eq 0 ]
