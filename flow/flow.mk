# ============================================================================
# flow.mk  Synthesis, floorplan and placement targets
# ============================================================================

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
FLOW_DIR     := $(BUILD)/flow
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/rcw/base
FLOW_THREADS ?= 6
TIMED        := /usr/bin/time -f "%C: %e s, %M KB"

# The platform sets DONT_USE_CELLS itself, so the additions go on the command
# line. DFFHQx4 has no scan twin.
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)/orfs) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

OPENROAD := $(TIMED) openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan place flow-ci early floorplan-check

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(ORFS_RESULTS)/1_2_yosys.v

$(ORFS_RESULTS)/1_2_yosys.v: design.json flow/config.mk constraints/func.sdc $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
	mkdir -p $(FLOW_DIR)/logs
	$(TIMED) $(ORFS) $(abspath $@) > $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, scan and placement
# ----------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(ORFS_RESULTS)/1_2_yosys.v flow/setup.tcl flow/parasitics.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl doc/pin_order.rst constraints/func.sdc
	$(OPENROAD) -log $(FLOW_DIR)/logs/2_floorplan.log flow/floorplan.tcl

place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/reports/func_setup.rpt $(FLOW_DIR)/reports/shift_setup.rpt

$(FLOW_DIR)/3_gplace.odb: $(FLOW_DIR)/2_floorplan.odb flow/setup.tcl flow/parasitics.tcl flow/global_place.tcl flow/scan_stitch.tcl
	$(OPENROAD) -log $(FLOW_DIR)/logs/3_gplace.log flow/global_place.tcl

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_gplace.odb flow/setup.tcl flow/parasitics.tcl flow/detail_place.tcl constraints/func.sdc
	$(OPENROAD) -log $(FLOW_DIR)/logs/3_place.log flow/detail_place.tcl

# Timing at SS in each mode, and the layout picture with func
$(FLOW_DIR)/reports/%_setup.rpt: $(FLOW_DIR)/3_place.odb flow/mode.tcl flow/report.tcl flow/picture.tcl constraints/%.sdc
	MODE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_DIR)/logs/3_report_$*.log flow/report.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, in either mode
flow-ci: $(FLOW_DIR)/3_gplace.odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/check_layout.log flow/check_layout.tcl
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) -log $(FLOW_DIR)/logs/check_$$mode.log flow/check_constraints.tcl || exit 1; \
	  if grep -E "STA-[0-9]+.* (not found|no valid objects)" $(FLOW_DIR)/logs/check_$$mode.log; then \
	    echo "FAIL $$mode: a constraint matches nothing"; exit 1; \
	  fi; \
	done

early: $(FLOW_DIR)/3_gplace.odb
	signoff run signoff/rcw.toml --early $(FLOW_DIR)/3_gplace.odb

floorplan-check: $(FLOW_DIR)/3_gplace.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_DIR)/3_gplace.odb
