# MUTANT PROOFS
# Sequential equivalence of each argued survivor against the RTL, with SBY.
# PROOFS_ONLY names entries of either table to run alone.
PROOFS_DIR      ?= build/proofs
PROOFS_TABLE     = scripts/proofs/survivors.toml
PROOFS_BAD_TABLE = tests/cases/proofs/bad.toml
PROOFS_ONLY     ?=

proofs_run = python3 scripts/proofs/proofs.py --out $(PROOFS_DIR)/$(1) $(2) \
  $(if $(PROOFS_ONLY),--only $(PROOFS_ONLY))

.PHONY: proofs proofs-bad

proofs:
	@$(call proofs_run,all,--table $(PROOFS_TABLE) --table $(PROOFS_BAD_TABLE))

# Each case is a mutant that a port sees, so every proof must fail on it.
proofs-bad:
	@$(call proofs_run,bad,--base $(PROOFS_TABLE) --table $(PROOFS_BAD_TABLE))
