# MUTANT PROOFS
# Sequential equivalence of each argued survivor against the RTL, with SBY.
# PROOFS_ONLY names entries of either table to run alone. A full run takes
# about two hours, mostly in the undecided proofs. proofs-quick takes the
# proofs that close within a minute and their cases, in about three minutes.
PROOFS_DIR      ?= build/proofs
PROOFS_TABLE     = scripts/proofs/survivors.toml
PROOFS_BAD_TABLE = tests/cases/proofs/bad.toml
PROOFS_ONLY     ?=
PROOFS_QUICK     = top-m6 lane-config-bus lane-s3-m7 lane-s5-m91 lane-s3-m18 lane-s4-m30 \
                   bad-top-m6 bad-lane-config-bus bad-lane-s3-m7 bad-lane-s5-m91 bad-lane-s3-m18 bad-lane-s4-m30

proofs_run = python3 scripts/proofs/proofs.py --out $(PROOFS_DIR)/$(1) $(2) \
  $(if $(PROOFS_ONLY),--only $(PROOFS_ONLY))

.PHONY: proofs proofs-bad proofs-quick

proofs:
	@$(call proofs_run,all,--table $(PROOFS_TABLE) --table $(PROOFS_BAD_TABLE))

# Each case is a mutant that a port sees, so every proof must fail on it.
proofs-bad:
	@$(call proofs_run,bad,--base $(PROOFS_TABLE) --table $(PROOFS_BAD_TABLE))

proofs-quick:
	@$(MAKE) --no-print-directory proofs PROOFS_DIR=$(PROOFS_DIR)/quick PROOFS_ONLY="$(PROOFS_QUICK)"
