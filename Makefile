# ============================================================================
# Makefile  Build, test and sign-off targets of the reconstruction writer
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/rcw.toml
PYTHON  ?= python3
BUILD   := build
SIGNOFF_CORES ?= 8

.PHONY: ci test model-test cases bench model signoff clean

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

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
