# CHECKS OF THE PROJECT
include tools/checks.mk

# The grade sets the functional constraints of the flat sessions, and each
# grade checks into a folder of its own.
CHECK_GRADE  ?= 1250
checks_dir    = build/checks$(if $(filter 1125,$(1)),_1125)
CHECKS_DIR   ?= $(call checks_dir,$(CHECK_GRADE))
# Make options, such as -o FILE, that every nested make of the checks takes
# too, since make passes no -o down by itself.
LAYOUT_KEEP  ?=
CHECK_EDITS  ?=
CHECK_FAULTS ?=
CHECK_CORNERS = SS FF
CHECK_MODES   = func shift
CHECKS_CODE   = scripts/checks

# LAYOUT INPUTS
# The final netlist and parasitics of each level. Where sign-off has run on
# a level, its own netlist and extracted parasitics are read instead.
signoff_netlist = $(wildcard build/signoff/$(1)/layout/final.v)
check_netlist   = $(or $(call signoff_netlist,$(1)),build/$(1)/final/6_final.v)
check_spef      = $(if $(call signoff_netlist,$(1)),build/signoff/$(1)/parasitics/$(2).spef,build/$(1)/final/6_final.spef)
check_results   = build/$(1)/results/asap7/$(1)/base

CHECK_LANE_NETLIST ?= $(call check_netlist,tsb_lane)
CHECK_TOP_NETLIST  ?= $(call check_netlist,tsb)
CHECK_LANE_SPEF_SS ?= $(call check_spef,tsb_lane,SS)
CHECK_LANE_SPEF_FF ?= $(call check_spef,tsb_lane,FF)
CHECK_TOP_SPEF_SS  ?= $(call check_spef,tsb,SS)
CHECK_TOP_SPEF_FF  ?= $(call check_spef,tsb,FF)
CHECK_LANE_SPEF_TT ?= $(call check_spef,tsb_lane,TT)
CHECK_TOP_SPEF_TT  ?= $(call check_spef,tsb,TT)
CHECK_LANE_DB      ?= $(call check_results,tsb_lane)/6_final.odb
CHECK_TOP_DB       ?= $(call check_results,tsb)/6_final.odb
CHECK_LANE_CTS_DB  ?= $(call check_results,tsb_lane)/4_cts.odb
CHECK_TOP_CTS_DB   ?= $(call check_results,tsb)/4_cts.odb
CHECK_LANE_VIEWS   ?= build/tsb_lane/views
CHECK_SLEW_SDC     ?= $(wildcard constraints/*.sdc)

check_cells_SS = $(SLOW_CELL_LIBS)
check_cells_FF = $(FAST_CELL_LIBS)
check_cells_TT = $(TYPICAL_CELL_LIBS)
check_view_SS  = $(CHECK_LANE_VIEWS)/tsb_lane_slow.lib
check_view_FF  = $(CHECK_LANE_VIEWS)/tsb_lane_fast.lib
check_view_TT  = $(CHECK_LANE_VIEWS)/tsb_lane_typical.lib
check_sdc_tsb_lane = constraints/tsb_lane.flow.sdc
check_sdc_tsb      = constraints/tsb.flow.sdc

# SESSIONS
# The layout's files are never prerequisites here, since make would then
# rebuild them by the layout's own rules. Each session keeps a stamp of its
# inputs instead and runs again when one is newer, missing or another.
# $(call check_session,stamp,inputs,log,command)
check_session = if $(CHECKS_CODE)/fresh.sh $(1) $(2); then echo "up to date: $(1)"; else \
  rm -f $(1) && mkdir -p $(dir $(3)) && { { $(4); } > $(3) 2>&1 || { tail -20 $(3); exit 1; }; } && \
  $(CHECKS_CODE)/fresh.sh --write $(1) $(2); fi

.PHONY: checks check-flat-timing check-clocks check-capture check-gray-skew check-vt-utilization check-vt-utilization-faults \
        check-xprop check-shift-timing check-scan check-scan-faults check-clock-slew check-die-bounds check-latency check-always \
        check-lane-inputs check-lane-inputs-faults check-flat-timing-faults check-capture-faults check-clocks-faults
check-always: ;

# FLAT TIMING
# One session for each mode and corner: the top with its four lanes, each
# lane's parasitics by its instance path, the top's constraints and the
# lanes' crossings.
check_mode_of  = $(firstword $(subst _, ,$(1)))
check_grade_sdc = constraints/tsb$(if $(filter 1125,$(CHECK_GRADE)),,_$(CHECK_GRADE)).func.sdc
check_flat_sdc = $(if $(filter func,$(1)),$(check_grade_sdc),constraints/tsb.$(1).sdc) constraints/crossings.sdc
check_flat_inputs = $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_LANE_SPEF_$(2)) $(CHECK_TOP_SPEF_$(2)) \
  $(call sdc_closure,$(call check_flat_sdc,$(1))) $(CHECK_EDITS) $(CHECKS_CODE)/flat_timing.tcl $(CHECKS_CODE)/flat_design.tcl $(CHECKS_CODE)/clock_network.tcl
CHECK_SESSIONS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
CHECK_FLAT     = $(foreach session,$(CHECK_SESSIONS),$(CHECKS_DIR)/flat/$(session).done)

$(CHECKS_DIR)/flat/%.done: check-always
	@echo "flat timing: $*"
	@$(call check_session,$@,$(call check_flat_inputs,$(call check_mode_of,$*),$(call check_corner_of,$*)),$(CHECKS_DIR)/flat/$*.log,\
	  rm -rf $(CHECKS_DIR)/flat/$* && CHECK_MODE=$(call check_mode_of,$*) CHECK_CORNER=$(call check_corner_of,$*) \
	  CHECK_OUT=$(CHECKS_DIR)/flat/$* CHECK_LIBS="$(check_cells_$(call check_corner_of,$*)) $(SRAM_LIBS)" \
	  CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CHECK_LANE_SPEF=$(CHECK_LANE_SPEF_$(call check_corner_of,$*)) \
	  CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(call check_corner_of,$*)) \
	  CHECK_SDC="$(call check_flat_sdc,$(call check_mode_of,$*))" \
	  CHECK_EDITS=$(CHECK_EDITS) $(check_timer) $(CHECKS_CODE)/flat_timing.tcl)

check-flat-timing: $(CHECK_FLAT)
	@tclsh $(CHECKS_CODE)/slack.tcl $(CHECKS_DIR)/flat $(CHECK_SESSIONS)

# A hold goal above any slack must fail.
check-flat-timing-faults: $(CHECK_FLAT)
	@if FLAT_HOLD_GOAL=1000 tclsh $(CHECKS_CODE)/slack.tcl $(CHECKS_DIR)/flat $(CHECK_SESSIONS); then \
	  echo "FAULT MISSED: a hold goal of 1000 ps passed"; exit 1; \
	else echo "FAULT SEEN: a hold goal of 1000 ps failed"; fi

# The clock, capture and Gray checks read the functional sessions only.
CHECK_FUNC = $(filter $(CHECKS_DIR)/flat/func_%,$(CHECK_FLAT))

check-clocks: $(CHECK_FUNC)
	@tclsh $(CHECKS_CODE)/clocks.tcl $(CHECKS_DIR)/flat $(CHECK_CORNERS)

# The case makes the link clocks' falling edges late, and the paths from the
# falling-edge capture flops must then fail.
CHECK_HALF_CYCLE_FAULT ?= tests/cases/checks/half_cycle_late.tcl

check-clocks-faults:
	@scratch=$(CHECKS_DIR)/clocks-faults; \
	rm -rf $$scratch && mkdir -p $$scratch; \
	if ! $(MAKE) --no-print-directory $$scratch/flat/func_SS.done CHECKS_DIR=$$scratch \
	    CHECK_EDITS=$(CHECK_HALF_CYCLE_FAULT) > $$scratch/session.txt 2>&1; then \
	  echo "FAULT MISSED: $(CHECK_HALF_CYCLE_FAULT) did not time"; tail -5 $$scratch/session.txt; exit 1; fi; \
	if tclsh $(CHECKS_CODE)/clocks.tcl $$scratch/flat SS > $$scratch/clocks.txt 2>&1; then \
	  echo "FAULT MISSED: $(CHECK_HALF_CYCLE_FAULT) passed"; exit 1; fi; \
	if ! grep -q "setup.*MISSED" $$scratch/clocks.txt; then \
	  echo "FAULT MISSED: $(CHECK_HALF_CYCLE_FAULT) failed otherwise"; tail -5 $$scratch/clocks.txt; exit 1; fi; \
	grep "setup.*MISSED" $$scratch/clocks.txt | head -4; \
	echo "FAULT SEEN: the half-cycle paths failed with the falling edges 300 ps late"

# CAPTURE
# The capture is timed in three cases of the ports' driving cells: as the
# constraints have them, with none on the rx_clk ports (worst for setup) and
# with none on the link lines (worst for hold). Each extra case is a short
# functional session of its own that times the capture flops alone.
CHECK_DRIVE_CASES = no_clock_cell no_line_cell
CHECK_DRIVE = $(foreach case,$(CHECK_DRIVE_CASES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/drive/$(case)_$(corner).done))

$(CHECKS_DIR)/drive/%.done: check-always
	@echo "capture timing: $*"
	@$(call check_session,$@,$(call check_flat_inputs,func,$(call check_corner_of,$*)),$(CHECKS_DIR)/drive/$*.log,\
	  rm -rf $(CHECKS_DIR)/drive/$* && CHECK_MODE=func CHECK_CORNER=$(call check_corner_of,$*) \
	  CHECK_DRIVE=$(call check_level_of,$*) CHECK_OUT=$(CHECKS_DIR)/drive/$* \
	  CHECK_LIBS="$(check_cells_$(call check_corner_of,$*)) $(SRAM_LIBS)" \
	  CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CHECK_LANE_SPEF=$(CHECK_LANE_SPEF_$(call check_corner_of,$*)) \
	  CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(call check_corner_of,$*)) \
	  CHECK_SDC="$(call check_flat_sdc,func)" \
	  CHECK_EDITS=$(CHECK_EDITS) $(check_timer) $(CHECKS_CODE)/flat_timing.tcl)

# The capture table is a hand-off deliverable, copied into runs/ with the
# run that it belongs to.
check_capture = CHECK_SOURCE="$(CHECK_TOP_NETLIST) and $(CHECK_LANE_NETLIST)" \
  CHECK_GRADE_SDC=constraints/grade_$(CHECK_GRADE).sdc CHECK_GRADE=$(CHECK_GRADE) \
  tclsh $(CHECKS_CODE)/capture.tcl

check-capture: $(CHECK_FUNC) $(CHECK_DRIVE)
	@$(check_capture) $(CHECKS_DIR) $(CHECKS_DIR)/capture_table.rst $(CHECK_CORNERS)

# Each case breaks one bound: a late link clock the balance, a narrower eye
# the 25 ps floor. Both are timed in the signed-off case at SS, where the
# balance applies, in a session of their own.
CHECK_CAPTURE_FAULTS = tests/cases/checks/capture_clock_late.tcl:apart tests/cases/checks/capture_eye_narrow.tcl:under

check-capture-faults:
	@missed=0; \
	for fault in $(CHECK_CAPTURE_FAULTS); do \
	  edits=$${fault%%:*}; reason=$${fault##*:}; \
	  scratch=$(CHECKS_DIR)/capture-faults/$$(basename $$edits .tcl); \
	  rm -rf $$scratch && mkdir -p $$scratch; \
	  if ! $(MAKE) --no-print-directory $$scratch/flat/func_SS.done CHECKS_DIR=$$scratch CHECK_EDITS=$$edits \
	      > $$scratch/session.txt 2>&1; then \
	    echo "FAULT MISSED: $$edits did not time"; tail -5 $$scratch/session.txt; missed=1; continue; fi; \
	  if CHECK_CAPTURE_CASES=signed_off CHECK_GRADE=1250 $(check_capture) $$scratch $$scratch/capture_table.rst SS \
	      > $$scratch/capture.txt 2>&1; then \
	    echo "FAULT MISSED: $$edits passed"; missed=1; continue; fi; \
	  if ! grep -qw $$reason $$scratch/capture.txt; then \
	    echo "FAULT MISSED: $$edits failed otherwise"; tail -8 $$scratch/capture.txt; missed=1; continue; fi; \
	  sed -n '/, signed-off, SS/,/^$$/p' $$scratch/capture.txt; \
	  grep -w $$reason $$scratch/capture.txt | sed "s|^|FAULT SEEN ($$edits): |"; \
	done; \
	[ $$missed -eq 0 ]

# The top holds the lane's hold credit at the lanes' core-side inputs.
# CHECK_LANE_SDC names other constraints, as the case in tests/cases/checks
# does, whose larger credit must fail.
CHECK_LANE_SDC ?= constraints/lane_credit.sdc

check-lane-inputs: $(CHECK_FLAT)
	@tclsh $(CHECKS_CODE)/lane_inputs.tcl $(CHECKS_DIR)/flat $(CHECK_LANE_SDC) $(CHECK_SESSIONS)

check-lane-inputs-faults: $(CHECK_FLAT)
	@if tclsh $(CHECKS_CODE)/lane_inputs.tcl $(CHECKS_DIR)/flat tests/cases/checks/lane_credit_high.sdc $(CHECK_SESSIONS); then \
	  echo "FAULT MISSED: a credit of 100 ps passed"; exit 1; \
	else echo "FAULT SEEN: a credit of 100 ps failed"; fi

check-gray-skew: $(CHECK_FUNC)
	@tclsh $(CHECKS_CODE)/gray_skew.tcl $(CHECKS_DIR)/flat $(CHECK_CORNERS)

# The slew limit is held at the typical corner too, in sessions of its own.
CHECK_SLEW_SESSIONS = $(CHECK_SESSIONS) $(foreach mode,$(CHECK_MODES),$(mode)_TT)

check-clock-slew: $(foreach session,$(CHECK_SLEW_SESSIONS),$(CHECKS_DIR)/flat/$(session).done)
	@CHECK_SLEW_SDC="$(CHECK_SLEW_SDC)" tclsh $(CHECKS_CODE)/clock_slew.tcl $(CHECKS_DIR)/flat $(CHECK_SLEW_SESSIONS)

# SHIFT MODE
# The flow's databases after the clock trees, each level at each corner
# with its flow constraints, then the flat shift sessions.
check_corner_of  = $(lastword $(subst _, ,$(1)))
check_level_of   = $(subst _$(call check_corner_of,$(1)),,$(1))
check_gated_libs = $(check_cells_$(2)) $(if $(filter tsb,$(1)),$(SRAM_LIBS) $(check_view_$(2)))
check_gated_db   = $(if $(filter tsb,$(1)),$(CHECK_TOP_CTS_DB),$(CHECK_LANE_CTS_DB))
check_gated_inputs = $(call check_gated_db,$(1)) $(if $(filter tsb,$(1)),$(check_view_$(2))) $(check_sdc_$(1)) \
  $(CHECK_EDITS) $(CHECKS_CODE)/gated_registers.tcl $(CHECKS_CODE)/clock_network.tcl
CHECK_GATED = $(foreach level,tsb_lane tsb,$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/gated/$(level)_$(corner).done))

$(CHECKS_DIR)/gated/%.done: check-always
	@echo "gated registers: $*"
	@$(call check_session,$@,$(call check_gated_inputs,$(call check_level_of,$*),$(call check_corner_of,$*)),$(CHECKS_DIR)/gated/$*.log,\
	  rm -rf $(CHECKS_DIR)/gated/$* && CHECK_OUT=$(CHECKS_DIR)/gated/$* \
	  CHECK_LIBS="$(call check_gated_libs,$(call check_level_of,$*),$(call check_corner_of,$*))" \
	  CHECK_DB=$(call check_gated_db,$(call check_level_of,$*)) CHECK_SDC=$(check_sdc_$(call check_level_of,$*)) \
	  CHECK_EDITS=$(CHECK_EDITS) $(check_timer) $(CHECKS_CODE)/gated_registers.tcl)

check-shift-timing: $(CHECK_GATED) $(filter $(CHECKS_DIR)/flat/shift_%,$(CHECK_FLAT))
	@tclsh $(CHECKS_CODE)/shift_timing.tcl $(CHECKS_DIR) $(CHECK_CORNERS)

# VT AND UTILIZATION
check_vt_db = $(if $(filter tsb,$(1)),$(CHECK_TOP_DB),$(CHECK_LANE_DB))

$(CHECKS_DIR)/vt/%.done: check-always
	@echo "cells by flavour: $*"
	@$(call check_session,$@,$(call check_vt_db,$*) $(CHECK_EDITS) $(CHECKS_CODE)/vt_count.tcl,$(CHECKS_DIR)/vt/$*.log,\
	  CHECK_OUT=$(CHECKS_DIR)/vt/$*.tsv CHECK_DB=$(call check_vt_db,$*) \
	  CHECK_EDITS=$(CHECK_EDITS) $(check_timer) $(CHECKS_CODE)/vt_count.tcl)

# Every final netlist is held to the kit's barred cells and the level's own
# additions. A kit cell that the RTL instantiates by name, such as the
# clock gate, is the designer's choice and stays allowed.
check_level_barred = $(LEVEL_DONT_USE_$(1))

# $(call barred_cells,level,netlist)
barred_cells = python3 $(CHECKS_CODE)/barred_cells.py --level $(1) --kit "$(KIT_DONT_USE)" \
  --own "$(call check_level_barred,$(1))" --rtl $(call design_files,$(1)) --netlist $(2)

check-vt-utilization: $(CHECKS_DIR)/vt/tsb_lane.done $(CHECKS_DIR)/vt/tsb.done
	@failed=0; \
	tclsh $(CHECKS_CODE)/vt_utilization.tcl $(CHECKS_DIR)/vt || failed=1; \
	echo; $(call barred_cells,tsb_lane,$(CHECK_LANE_NETLIST)) || failed=1; \
	echo; $(call barred_cells,tsb,$(CHECK_TOP_NETLIST)) || failed=1; \
	echo; [ $$failed -eq 0 ] && echo "VT CHECK PASS" || { echo "VT CHECK FAIL"; exit 1; }

# The case swaps one of the lane's LVT scan flops to its RVT twin in a copy
# of the lane's netlist. The lane's own netlist must pass, and the copy must
# fail on that one instance alone.
CHECK_BARRED_FAULT ?= tests/cases/checks/barred_flop.sh

check-vt-utilization-faults:
	@scratch=$(CHECKS_DIR)/vt-faults; \
	rm -rf $$scratch && mkdir -p $$scratch; \
	if ! $(call barred_cells,tsb_lane,$(CHECK_LANE_NETLIST)) > $$scratch/own.txt 2>&1; then \
	  echo "FAULT MISSED: the lane's own netlist fails already"; tail -5 $$scratch/own.txt; exit 1; fi; \
	instance=$$($(CHECK_BARRED_FAULT) $(CHECK_LANE_NETLIST) $$scratch/tsb_lane.v); \
	if [ -z "$$instance" ]; then echo "FAULT MISSED: $(CHECK_BARRED_FAULT) swapped no flop"; exit 1; fi; \
	if $(call barred_cells,tsb_lane,$$scratch/tsb_lane.v) > $$scratch/swapped.txt 2>&1; then \
	  printf 'FAULT MISSED: %s on an RVT flop passed\n' "$$instance"; exit 1; fi; \
	cat $$scratch/swapped.txt; \
	if [ "$$(grep -c '^  barred ' $$scratch/swapped.txt)" != 1 ] || \
	   ! grep '^  barred ' $$scratch/swapped.txt | grep -q -F -e " 1  kit SDF*_ASAP7_75t_R: $$instance" || \
	   ! grep -q "BARRED CELLS FAIL, 1 instances of 1 barred cells" $$scratch/swapped.txt; then \
	  printf 'FAULT MISSED: the check did not name %s alone\n' "$$instance"; exit 1; fi; \
	printf 'FAULT SEEN: %s on SDFHx1_ASAP7_75t_R failed, and nothing else\n' "$$instance"

# SIMULATION
# The netlists run on the kit's cell models, written for every flavour, and
# the project's own SRAM models. CHECK_FAULTS adds a file of faults to the
# simulation, whose first module is a top of its own.
CHECK_MODELS = $(CHECKS_DIR)/models/cells.v
CHECK_MACRO_MODELS = macros/fakeram_256x64.v macros/fakeregfile_64x64.v
check_fault_top = $(if $(CHECK_FAULTS),$(shell sed -n "s/^module \([A-Za-z_0-9]*\).*/\1/p" $(CHECK_FAULTS) | head -1))

$(CHECK_MODELS): $(CHECKS_CODE)/cell_models.sh
	@$(CHECKS_CODE)/cell_models.sh $(KIT_DIR)/verilog/stdcell $@

check-xprop: $(CHECK_MODELS)
	@echo "four-state simulation after reset: $(CHECK_TOP_NETLIST) with $(CHECK_LANE_NETLIST)"
	@mkdir -p $(CHECKS_DIR)/xprop
	@$(call check_simulation,,,xprop_tb $(check_fault_top),$(CHECK_MODELS) $(CHECK_MACRO_MODELS) \
	  $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECKS_CODE)/xprop_tb.sv $(CHECK_FAULTS)) \
	  > $(CHECKS_DIR)/xprop/simulation.log 2>&1; status=$$?; \
	  grep -v -i "warning" $(CHECKS_DIR)/xprop/simulation.log | tail -15; \
	  [ $$status -eq 0 ] && grep -q "^X CHECK PASS" $(CHECKS_DIR)/xprop/simulation.log

# Each level's chains are traced in its netlist first: length, inversions
# and the edge of the first flop give the cycles that the bench expects.
# The chains of one clock must end within the level's own tolerance of
# their mean, as the layout balanced them.
check_scan_netlists_tsb_lane = $(CHECK_LANE_NETLIST)
check_scan_netlists_tsb      = $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
check_scan_tolerance = $(shell sed -n 's/^export SCAN_CHAIN_TOLERANCE *= *//p' flow/$(1)/config.mk)

$(CHECKS_DIR)/scan/%.done: check-always
	@echo "scan chains: $*"
	@$(call check_session,$@,$(check_scan_netlists_$*) flow/$*/config.mk $(CHECK_EDITS) $(CHECKS_CODE)/chain_walk.tcl,\
	  $(CHECKS_DIR)/scan/$*.log,\
	  CHECK_TOP=$* CHECK_OUT=$(CHECKS_DIR)/scan/$* CHECK_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" \
	  CHECK_NETLISTS="$(check_scan_netlists_$*)" CHECK_SCAN_TOLERANCE=$(call check_scan_tolerance,$*) \
	  CHECK_EDITS=$(CHECK_EDITS) $(check_timer) $(CHECKS_CODE)/chain_walk.tcl)
	@cat $(CHECKS_DIR)/scan/$*/balance.txt

check-scan: $(CHECK_MODELS) $(CHECKS_DIR)/scan/tsb_lane.done $(CHECKS_DIR)/scan/tsb.done
	@failed=0; \
	for level in tsb_lane tsb; do \
	  folder=$(CHECKS_DIR)/scan/$$level; \
	  if [ $$level = tsb ]; then define=SCAN_TOP; files="$(CHECK_MACRO_MODELS) $(check_scan_netlists_tsb)"; \
	  else define=SCAN_LANE; files="$(check_scan_netlists_tsb_lane)"; fi; \
	  echo "scan shift: $$level"; \
	  $(call check_simulation,$$folder,$$define,scan_tb $(check_fault_top),$(CHECK_MODELS) $$files \
	    $(CHECKS_CODE)/scan_tb.sv $(CHECK_FAULTS)) > $$folder/simulation.log 2>&1; status=$$?; \
	  grep -v -i "warning" $$folder/simulation.log | tail -60; \
	  { [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $$folder/simulation.log; } || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The case moves sixty flops from one of the lane's chains to another in
# the netlist, and the walk must stop on the balance of the lane's chains.
CHECK_SCAN_FAULT ?= tests/cases/checks/chain_moved.tcl

check-scan-faults:
	@scratch=$(CHECKS_DIR)/scan-faults; \
	rm -rf $$scratch && mkdir -p $$scratch; \
	if $(MAKE) --no-print-directory $$scratch/scan/tsb_lane.done CHECKS_DIR=$$scratch \
	    CHECK_EDITS=$(CHECK_SCAN_FAULT) > $$scratch/walk.txt 2>&1; then \
	  echo "FAULT MISSED: $(CHECK_SCAN_FAULT) passed"; exit 1; fi; \
	if ! grep -q "flops from the mean of their clock" $$scratch/scan/tsb_lane.log; then \
	  echo "FAULT MISSED: $(CHECK_SCAN_FAULT) failed otherwise"; tail -5 $$scratch/walk.txt; exit 1; fi; \
	sed -n '/^chain /,/^chains:/p' $$scratch/scan/tsb_lane.log; \
	echo "FAULT SEEN: $$(grep -m1 -o 'chains more than.*' $$scratch/scan/tsb_lane.log)"

# DIE BOUNDS
# The routed database of each level, then every layer of its stream file,
# held inside the die that the database gives.
CHECK_LANE_GDS ?= build/tsb_lane/final/6_final.gds
CHECK_TOP_GDS  ?= build/tsb/final/6_final.gds
check_bounds_db_tsb_lane  = $(CHECK_LANE_DB)
check_bounds_db_tsb       = $(CHECK_TOP_DB)
check_bounds_gds_tsb_lane = $(CHECK_LANE_GDS)
check_bounds_gds_tsb      = $(CHECK_TOP_GDS)

check-die-bounds:
	@mkdir -p $(CHECKS_DIR)/bounds
	@failed=0; \
	for level in tsb_lane tsb; do \
	  case $$level in tsb) db=$(check_bounds_db_tsb); gds=$(check_bounds_gds_tsb);; \
	    *) db=$(check_bounds_db_tsb_lane); gds=$(check_bounds_gds_tsb_lane);; esac; \
	  log=$(CHECKS_DIR)/bounds/$$level.log; \
	  CHECK_DB=$$db CHECK_EDITS=$(CHECK_EDITS) $(check_timer) $(CHECKS_CODE)/die_bounds.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^  outside|^$$level:" $$log; \
	  size=$$(sed -n "s/^$$level: die (0 0) (\([0-9.]*\) \([0-9.]*\)).*/\1 \2/p" $$log); \
	  if [ -z "$$size" ]; then echo "$$level: no die size in $$log"; tail -5 $$log; failed=1; continue; fi; \
	  $(PYTHON_EXE) $(CHECKS_CODE)/die_bounds.py $$gds $$size || failed=1; \
	done; \
	echo; [ $$failed -eq 0 ] && echo "DIE BOUNDS PASS" || { echo "DIE BOUNDS FAIL"; exit 1; }

# TRIGGER LATENCY
# The bench with the lane probe bound into every tsb_lane, which follows each
# word from the lanes' sample outputs to trig_out and smp_data. It runs on
# the RTL and on both levels' netlists, from synthesis and from the layout.
# CHECK_LATENCY_FLAGS adds plusargs to every run, as the bad inputs in
# tests/cases/bench do.
CHECK_LATENCY_BUILDS ?= rtl synth final
CHECK_LATENCY_FLAGS  ?=
# The twelve runs of a build go side by side. The longest run of the
# release 1.1 bench (modes, about 137,000 cycles) takes about 10 minutes on
# the final netlists, at some 230 cycles a second.
CHECK_LATENCY_TIMEOUT ?= 1800
CHECK_DESIGN ?= designs/tsb.json
CHECK_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['bench']['plusargs']))")
CHECK_SOURCE_ROOT   ?=
CHECK_TOP_SYNTH     ?= build/tsb/synth/tsb.v
CHECK_LANE_SYNTH    ?= build/tsb_lane/synth/tsb_lane.v
check_latency_bench = $(addprefix $(CHECK_SOURCE_ROOT),macros/fakeram_256x64.v macros/fakeregfile_64x64.v \
  model/tsb_model.sv tb/tsb_tb.sv tb/tsb_lane_probe.sv)
check_latency_rtl   = $(CHECK_MODELS) $(addprefix $(CHECK_SOURCE_ROOT),$(call design_files,tsb)) $(check_latency_bench)
check_latency_synth = $(CHECK_MODELS) $(CHECK_LANE_SYNTH) $(CHECK_TOP_SYNTH) $(check_latency_bench)
check_latency_final = $(CHECK_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(check_latency_bench)

check-latency: $(CHECK_MODELS)
	@failed=0; \
	for build in $(CHECK_LATENCY_BUILDS); do \
	  folder=$(CHECKS_DIR)/latency/$$build; \
	  case $$build in rtl) files="$(check_latency_rtl)";; synth) files="$(check_latency_synth)";; \
	    final) files="$(check_latency_final)";; *) echo "unknown build $$build"; exit 1;; esac; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  if ! $(call check_bench,$$folder/obj,$$files) > $$folder/build.txt 2>&1; then \
	    echo "$$build: the bench did not build"; tail -20 $$folder/build.txt; failed=1; continue; fi; \
	  for run in $(CHECK_BENCH_RUNS); do \
	    name=$${run#+test=}; \
	    timeout $(CHECK_LATENCY_TIMEOUT) $(call check_bench_run,$$folder/obj,$$run $(CHECK_LATENCY_FLAGS)) > $$folder/$$name.log 2>&1 & \
	  done; \
	  wait; \
	  python3 $(CHECKS_CODE)/latency.py $$build $$folder/*.log || failed=1; \
	done; \
	echo; [ $$failed -eq 0 ] && echo "LATENCY PASS" || { echo "LATENCY FAIL"; exit 1; }

# ALL CHECKS
CHECK_TARGETS = check-flat-timing check-clocks check-capture check-gray-skew check-lane-inputs check-shift-timing \
                check-clock-slew check-vt-utilization check-xprop check-scan check-die-bounds \
                check-abstracts handoff-check check-models check-latency check-cell-classes

# The checks run again at the 1,125 MHz grade: those whose figures follow
# the period, and the clock and Gray checks on that grade's own sessions.
CHECK_GRADE_TARGETS = check-flat-timing check-clocks check-capture check-gray-skew check-lane-inputs \
                      check-shift-timing check-clock-slew

.PHONY: checks-1125
checks-1125:
	@$(MAKE) --no-print-directory checks CHECK_GRADE=1125 CHECK_TARGETS="$(CHECK_GRADE_TARGETS)"

checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target $(LAYOUT_KEEP) > $(CHECKS_DIR)/$$target.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS  $$target"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$target  (log in $(CHECKS_DIR)/$$target.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
include scripts/checks/restart.mk
