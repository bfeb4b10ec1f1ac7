# ============================================================================
# Makefile  Build, test and sign-off targets of the reconstruction writer
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/rcw.toml
PYTHON  ?= python3
BUILD   := build
# The release's settings: 14 threads for the flow and the sign-off, six
# make jobs for the stages, and --record, which writes the run's figures
# to runs/signoff.csv
SIGNOFF_CORES ?= 14
SIGNOFF_ARGS  ?= --record
SIGNOFF_JOBS  ?= 6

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
signoff:
	$(MAKE) -j $(SIGNOFF_JOBS) gds views tree
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/rcw || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

checks: $(BUILD)/flow/6_final.odb views
	status=0; \
	$(PYTHON) scripts/scan_shift.py $< || status=1; \
	bash scripts/four_state.sh $< || status=1; \
	openroad -no_init -exit -python scripts/check_layout.py $< || status=1; \
	for corner in SS TT FF; do \
	  DATABASE=$< SPEF=$(BUILD)/flow/6_final.spef CORNER=$$corner \
	    openroad -no_init -exit -threads $(FLOW_THREADS) scripts/clock_report.tcl || status=1; \
	done; \
	VIEWS=$(VIEWS) openroad -no_init -exit scripts/check_views.tcl || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
