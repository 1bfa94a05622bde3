# LINK RESTART
# A bench of its own (tb/tsb_restart_tb.sv) that resets each fast link a few
# edges after a start of its elastic buffer and counts the buffer's words on
# RTL. It reads signals inside the lanes, so the sign-off cannot run it.
CHECK_RESTART_DIR   ?= $(CHECKS_DIR)/restart
CHECK_RESTART_FAULT ?= tests/cases/bench/elastic_write_steps_in_link_reset.patch
check_restart_files  = $(CHECK_MODELS) $(addprefix $(CHECK_SOURCE_ROOT),$(call design_files,tsb) \
  $(CHECK_MACRO_MODELS) tb/tsb_restart_tb.sv)

.PHONY: check-restart check-restart-faults

check-restart: $(CHECK_MODELS)
	@folder=$(CHECK_RESTART_DIR); \
	rm -rf $$folder && mkdir -p $$folder; \
	if ! $(call check_bench,$$folder/obj,$(check_restart_files),tsb_restart_tb) > $$folder/build.txt 2>&1; then \
	  echo "the restart bench did not build"; tail -20 $$folder/build.txt; exit 1; fi; \
	$(call check_bench_run,$$folder/obj,) > $$folder/restart.log 2>&1; \
	grep -E "^(ERROR|link restarts|words after)" $$folder/restart.log | head -8; \
	echo; grep -q "^BENCH PASS" $$folder/restart.log && echo "RESTART PASS" || { echo "RESTART FAIL"; exit 1; }

# The patch goes on a copy of the sources, and the bench must fail on a
# word after a link reset.
check-restart-faults: $(CHECK_MODELS)
	@scratch=$(CHECK_RESTART_DIR)-faults; \
	rm -rf $$scratch && mkdir -p $$scratch/src && cp -r rtl macros tb $$scratch/src/; \
	patch -s -p0 -d $$scratch/src < $(CHECK_RESTART_FAULT) || exit 1; \
	if $(MAKE) --no-print-directory check-restart CHECK_SOURCE_ROOT=$$scratch/src/ \
	    CHECK_RESTART_DIR=$$scratch/run > $$scratch/restart.txt 2>&1; then \
	  echo "FAULT MISSED: $(CHECK_RESTART_FAULT) passed"; exit 1; fi; \
	if ! grep -q "after rx_rst_n fell" $$scratch/run/restart.log; then \
	  echo "FAULT MISSED: $(CHECK_RESTART_FAULT) failed otherwise"; tail -5 $$scratch/restart.txt; exit 1; fi; \
	echo "FAULT SEEN: $$(grep -m1 '^ERROR' $$scratch/run/restart.log)"
