# ============================================================================
# Makefile  Build, test and sign-off targets of the reconstruction writer
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/rcw.toml
PYTHON  ?= python3
BUILD   := build
SIGNOFF_CORES ?= 8

.PHONY: ci test model-test cases bench model signoff checks clean

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

ci: test flow-ci early floorplan-check

test: model-test bench

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bench

model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	bash model/murphi/run.sh

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every check of the command, then the project's own scripts. Both run to
# the end, and either failing fails the target.
signoff: gds
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/rcw || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

checks: $(BUILD)/flow/6_final.odb
	$(PYTHON) scripts/scan_shift.py $<
	bash scripts/four_state.sh $<
	openroad -no_init -exit -python scripts/check_layout.py $<

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
