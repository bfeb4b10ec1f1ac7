# ============================================================================
# flow.mk  Synthesis, floorplan and placement targets
# ============================================================================

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
FLOW_DIR     := $(BUILD)/flow
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/rcw/base
FLOW_THREADS ?= 14
# Detailed routing of the flat block took 45 GB at 8 threads (route-2) and
# passed 48 GB at 14 (route-1), so a 48 GB machine needs swap. Its first
# pass took 57 minutes at 8 threads, and the next reached 20% in 15.
# ROUTE_ITERATIONS is the router's last iteration, counted from 0. A
# second detailed_route on a routed database (route-4) spent 35 minutes on
# an incremental pass that ended with more violations than it started with,
# so the route runs in one stage.
# The router's memory grew within its first pass and stayed there (45 GB at
# 8 and at 14 threads). The route and fill stages run with jemalloc (Debian package
# libjemalloc2) in place of the C library's allocator, whose per-thread
# arenas keep the blocks that worker threads free; runs/runs.rst gives the
# peak that each route reached.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = $(if $(wildcard $(JEMALLOC)),LD_PRELOAD=$(JEMALLOC),$(error $(JEMALLOC) is missing: apt-get install libjemalloc2))
ROUTE_THREADS    ?= 14
# The router holds each finished clip of a batch until the batch ends, a
# quarter of the die at a time, whatever the thread count (runs/runs.rst,
# router memory). Its peak was 43.4 to 47.8 GB, so a stage that routes
# first checks that memory and swap together reach ROUTE_MEMORY_GB, and
# stops at once rather than hours later.
ROUTE_MEMORY_GB  ?= 46
ROUTE_GUARD = @awk -v need=$(ROUTE_MEMORY_GB) '/^(MemTotal|SwapTotal):/ {kb += $$2} \
	END {gb = kb / 1048576; printf "route memory: %.1f GB of memory and swap, %d GB wanted\n", gb, need; \
	     if (gb < need) {print "route memory: too little memory and swap for the router; add swap or set ROUTE_MEMORY_GB"; exit 1}}' /proc/meminfo
ROUTE_ITERATIONS ?= 64
ANTENNA_ROUNDS   ?= 3
GRT_THREADS   ?= 6
PYTHON_EXE   ?= python3
TIMED        := /usr/bin/time -f "%C: %e s, %M KB"

# The platform sets DONT_USE_CELLS itself, so the additions go on the command
# line. DFFHQx4 has no scan twin.
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)/orfs) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

OPENROAD := $(TIMED) openroad -no_init -exit -threads $(FLOW_THREADS)

# A stage reruns when the content of its own inputs changes, not their dates.
# Each stamp holds the checksums of a stage's inputs and is rewritten only
# when one of them differs.
STAMPS := $(FLOW_DIR)/stamps
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The same with a setting of the stage, written only when it is not empty
define stamp_with
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); $(if $(1),echo "$(1)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# SYNTH_KEEP_FLOPS=1 keeps every RTL flip-flop (flow/synth.tcl); the
# stamp holds the setting when it is not the default
SYNTH_KEEP_FLOPS ?= 0
$(STAMPS)/synth: $(RTL_FILES) flow/config.mk flow/synth.tcl constraints/func.sdc FORCE ; $(call stamp_with,$(filter-out SYNTH_KEEP_FLOPS=0,SYNTH_KEEP_FLOPS=$(SYNTH_KEEP_FLOPS)))
$(STAMPS)/floorplan: flow/setup.tcl flow/parasitics.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl doc/pin_order.rst constraints/func.sdc FORCE ; $(stamp)
$(STAMPS)/gplace: flow/setup.tcl flow/parasitics.tcl flow/global_place.tcl flow/scan_stitch.tcl FORCE ; $(stamp)
$(STAMPS)/place: flow/setup.tcl flow/parasitics.tcl flow/detail_place.tcl constraints/func.sdc FORCE ; $(stamp)
$(STAMPS)/cts: flow/setup.tcl flow/parasitics.tcl flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/buffer_chain.tcl constraints/func.sdc FORCE ; $(stamp)
$(STAMPS)/grt: flow/setup.tcl flow/parasitics.tcl flow/global_route.tcl constraints/func.sdc FORCE ; $(stamp)
$(STAMPS)/grt_repair: flow/setup.tcl flow/parasitics.tcl flow/grt_repair.tcl flow/hold_fix.tcl flow/buffer_chain.tcl constraints/func.sdc FORCE ; $(stamp)
$(STAMPS)/route: flow/setup.tcl flow/detail_route.tcl FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(ROUTE_THREADS) iterations $(ROUTE_ITERATIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/fill: flow/setup.tcl flow/fill.tcl flow/antenna_fill.tcl FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(ROUTE_THREADS) iterations $(ROUTE_ITERATIONS) antenna rounds $(ANTENNA_ROUNDS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/extract: flow/setup.tcl flow/extract.tcl FORCE ; $(stamp)
$(STAMPS)/eco: flow/setup.tcl flow/parasitics.tcl flow/eco.tcl flow/footprint.tcl flow/hold_fix.tcl flow/buffer_chain.tcl constraints/func.sdc FORCE ; $(stamp)
$(STAMPS)/eco_route: flow/setup.tcl flow/eco_route.tcl flow/antenna_fill.tcl FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(ROUTE_THREADS) iterations $(ROUTE_ITERATIONS) antenna rounds $(ANTENNA_ROUNDS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/leak: flow/setup.tcl flow/parasitics.tcl flow/mode.tcl flow/leakage.tcl flow/footprint.tcl constraints/func.sdc constraints/shift.sdc FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo "eco $(ECO)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/final: flow/setup.tcl flow/final.tcl FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo "eco $(ECO)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/report: flow/setup.tcl flow/parasitics.tcl flow/mode.tcl flow/report.tcl flow/picture.tcl constraints/func.sdc constraints/shift.sdc FORCE ; $(stamp)

.PHONY: FORCE
FORCE:

# A stage that fails leaves no output behind for the next make to trust
.DELETE_ON_ERROR:

.PHONY: synth floorplan place congestion cts grt route eco leak final gds views tree flow-ci early floorplan-check

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(ORFS_RESULTS)/1_2_yosys.v

# ORFS judges its netlist by dates alone, so it is removed whenever the
# synthesis inputs' content changes
$(ORFS_RESULTS)/1_2_yosys.v: $(STAMPS)/synth
	mkdir -p $(FLOW_DIR)/logs
	rm -f $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $@
	SYNTH_KEEP_FLOPS=$(SYNTH_KEEP_FLOPS) $(TIMED) $(ORFS) $(abspath $@) > $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, scan and placement
# ----------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(ORFS_RESULTS)/1_2_yosys.v $(STAMPS)/floorplan
	$(OPENROAD) -log $(FLOW_DIR)/logs/2_floorplan.log flow/floorplan.tcl

place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/reports/3_place_func_setup.rpt $(FLOW_DIR)/reports/3_place_shift_setup.rpt

$(FLOW_DIR)/3_gplace.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMPS)/gplace
	$(OPENROAD) -log $(FLOW_DIR)/logs/3_gplace.log flow/global_place.tcl

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_gplace.odb $(STAMPS)/place
	$(OPENROAD) -log $(FLOW_DIR)/logs/3_place.log flow/detail_place.tcl

# Overflow of a quick global route on the placed database, by location
congestion: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/3_congestion.log flow/congestion.tcl
	python3 scripts/congestion_map.py $(FLOW_DIR)/reports/3_place_congestion.rpt

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/reports/4_cts_func_setup.rpt $(FLOW_DIR)/reports/4_cts_shift_setup.rpt
grt: $(FLOW_DIR)/5_grt.odb $(FLOW_DIR)/reports/5_grt_func_setup.rpt $(FLOW_DIR)/reports/5_grt_shift_setup.rpt
route: $(FLOW_DIR)/5_route.odb
leak: $(FLOW_DIR)/5_leak.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/6_final_func_setup.rpt $(FLOW_DIR)/reports/6_final_shift_setup.rpt
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(STAMPS)/cts
	$(OPENROAD) -log $(FLOW_DIR)/logs/4_cts.log flow/cts.tcl

# Global routing runs at a thread count of its own, at which it repeats
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(STAMPS)/grt
	$(TIMED) openroad -no_init -exit -threads $(GRT_THREADS) -log $(FLOW_DIR)/logs/5_1_grt.log flow/global_route.tcl

$(FLOW_DIR)/5_grt.odb: $(FLOW_DIR)/5_1_grt.odb $(STAMPS)/grt_repair
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_grt.log flow/grt_repair.tcl

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_grt.odb $(STAMPS)/route
	$(ROUTE_GUARD)
	$(ROUTE_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(TIMED) openroad -no_init -exit -threads $(ROUTE_THREADS) -log $(FLOW_DIR)/logs/5_route.log flow/detail_route.tcl

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_2_route.odb $(STAMPS)/fill
	$(ROUTE_GUARD)
	$(ROUTE_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) \
	  $(TIMED) openroad -no_init -exit -threads $(ROUTE_THREADS) -log $(FLOW_DIR)/logs/5_fill.log flow/fill.tcl

# Parasitics of a routed database (the fill and ECO stages'), extracted in
# a session of their own: extract_parasitics drops the router's patches
# from the database of the session it runs in, and route-11b's final
# database, written by a stage that had extracted, lost every patch
$(FLOW_DIR)/5_route.spef $(foreach round,eco eco2 eco3 eco4 eco5,$(FLOW_DIR)/5_$(round).spef): $(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb $(STAMPS)/extract
	DATABASE=$< SPEF=$@ $(OPENROAD) -log $(FLOW_DIR)/logs/$*_extract.log flow/extract.tcl

# Timing ECO on the routed database: repair on extracted wires, with new
# guides for the changed nets. It runs without jemalloc: with it, at 14
# threads, three of four runs of the stage on route-11's database stopped
# with a segmentation fault in odb::dbNet::getSignalWireCount, in
# global_route -start_incremental or at the start of repair_timing
# (runs/runs.rst, route-11); without it, the same steps went through.
$(FLOW_DIR)/5_eco_edit.odb: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef $(STAMPS)/eco
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_eco.log flow/eco.tcl

# The ECO's detailed route, antennas and fill, in a session of their own
# with the router's allocator. Routed in the repair session, the router
# held 37 GB while it read its guides (trial on route-11's database).
$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_eco_edit.odb $(STAMPS)/eco_route
	$(ROUTE_GUARD)
	$(ROUTE_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) \
	  $(TIMED) openroad -no_init -exit -threads $(ROUTE_THREADS) -log $(FLOW_DIR)/logs/5_eco_route.log flow/eco_route.tcl

# Later rounds repair on the previous round's routed and extracted
# database. Each round's route moves wires that its repair had timed: on
# route-12 the first round repaired setup at SS to +9.9 ps and its route
# read -20.4 ps; on route-15 the second round (181 nets changed, against
# 2,050) repaired to +10.1 ps and its route read -4.3 ps, and a net that it
# had not changed, rerouted beside its edits, went from 16.0 to 22.1 fF of
# wire and over the slew limit. Each round's edits are smaller, and so are
# the moves of their neighbours.
define eco_round
$(FLOW_DIR)/5_eco$(1)_edit.odb: $(FLOW_DIR)/5_eco$(2).odb $(FLOW_DIR)/5_eco$(2).spef $(STAMPS)/eco
	ECO_FROM=5_eco$(2) ECO_NAME=eco$(1) $$(OPENROAD) -log $(FLOW_DIR)/logs/5_eco$(1).log flow/eco.tcl

$(FLOW_DIR)/5_eco$(1).odb: $(FLOW_DIR)/5_eco$(1)_edit.odb $(STAMPS)/eco_route
	$$(ROUTE_GUARD)
	$$(ROUTE_ENV) ECO_NAME=eco$(1) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) \
	  $$(TIMED) openroad -no_init -exit -threads $(ROUTE_THREADS) -log $(FLOW_DIR)/logs/5_eco$(1)_route.log flow/eco_route.tcl
endef
$(eval $(call eco_round,2,))
$(eval $(call eco_round,3,2))
$(eval $(call eco_round,4,3))
$(eval $(call eco_round,5,4))

# The leak stage swaps Vt on the last ECO round's database, first to close
# the setup misses that the round's route left and then to recover
# leakage: ECO is the number of rounds (0 for the fill stage's database,
# up to 5). One round repairs slew and most of setup, and its route moves
# the neighbours' wires less than a second round would gain. The final
# views come from the leak stage's database.
ECO ?= 1
ROUTED_0 := 5_route
ROUTED_1 := 5_eco
ROUTED_2 := 5_eco2
ROUTED_3 := 5_eco3
ROUTED_4 := 5_eco4
ROUTED_5 := 5_eco5
ROUTED := $(FLOW_DIR)/$(or $(ROUTED_$(ECO)),$(error ECO is 0 to 5)).odb
eco: $(ROUTED)
$(FLOW_DIR)/5_leak.odb: $(ROUTED) $(ROUTED:.odb=.spef) $(STAMPS)/leak
	ROUTED=$(ROUTED) SPEF=$(ROUTED:.odb=.spef) $(OPENROAD) -log $(FLOW_DIR)/logs/5_leak.log flow/leakage.tcl

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_leak.odb $(STAMPS)/final
	ROUTED=$(FLOW_DIR)/5_leak.odb $(OPENROAD) -log $(FLOW_DIR)/logs/6_final.log flow/final.tcl

# Hand-off views in one folder: Liberty at each corner (one session a
# corner), the abstract LEF, the constraints of each mode, and hard links to
# the GDS, netlist and SPEF of the final stage
VIEWS := $(FLOW_DIR)/views
VIEW_SOURCES := DATABASE=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef VIEWS=$(VIEWS)
views: $(foreach corner,SS TT FF,$(VIEWS)/rcw_$(corner).lib) $(VIEWS)/rcw.lef \
  $(VIEWS)/rcw_func.sdc $(VIEWS)/rcw_shift.sdc $(VIEWS)/rcw.gds $(VIEWS)/rcw.v $(VIEWS)/rcw.spef

$(VIEWS)/rcw_%.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl flow/setup.tcl constraints/func.sdc
	$(VIEW_SOURCES) VIEW=liberty CORNER=$* $(OPENROAD) -log $(FLOW_DIR)/logs/views_$*.log flow/views.tcl

$(VIEWS)/rcw_%.sdc: $(FLOW_DIR)/6_final.odb flow/views.tcl flow/setup.tcl constraints/%.sdc
	$(VIEW_SOURCES) VIEW=sdc MODE=$* $(OPENROAD) -log $(FLOW_DIR)/logs/views_$*.log flow/views.tcl

$(VIEWS)/rcw.lef: $(FLOW_DIR)/6_final.odb flow/views.tcl flow/setup.tcl
	$(VIEW_SOURCES) VIEW=lef $(OPENROAD) -log $(FLOW_DIR)/logs/views_lef.log flow/views.tcl

# The final stage writes the netlist and SPEF beside its database. A link
# is replaced, not refreshed, because ln refuses to link a file to itself.
$(VIEWS)/rcw.v $(VIEWS)/rcw.spef: $(VIEWS)/rcw.%: $(FLOW_DIR)/6_final.odb
	mkdir -p $(VIEWS)
	rm -f $@
	ln $(FLOW_DIR)/6_final.$* $@

$(VIEWS)/rcw.gds: $(FLOW_DIR)/6_final.gds
	mkdir -p $(VIEWS)
	rm -f $@
	ln $< $@

# The platform's layer map and KLayout technology, with the LEF paths taken
# from the DEF's folder. The platform's SRAM macros have no layout, so
# their cells stay empty, as the platform allows. The DEF is streamed with
# its wires split at extended points (flow/def_segments.py), so that the
# GDS draws each wire as the database does.
GDS_DIR := $(FLOW_DIR)/gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/def_segments.py
	mkdir -p $(GDS_DIR)
	$(PYTHON) flow/def_segments.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final_gds.def
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(GDS_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(GDS_DIR)/klayout.lyt \
	  --lef-files $(abspath $(GDS_DIR))/klayout_tech.lef \
	    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef \
	  --reference-dir $(abspath $(FLOW_DIR))
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=rcw \
	  -rd in_def=$(abspath $(FLOW_DIR))/6_final_gds.def \
	  -rd in_files="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" \
	  -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(GDS_DIR))/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Timing of each stage in each mode (SS setup, FF hold after the tree), and
# the layout picture with func
.SECONDEXPANSION:
$(FLOW_DIR)/reports/%_setup.rpt: $(FLOW_DIR)/$$(word 1,$$(subst _func, ,$$(subst _shift, ,$$*))).odb $(STAMPS)/report
	STAGE=$(word 1,$(subst _func, ,$(subst _shift, ,$*))) MODE=$(lastword $(subst _, ,$*)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/report_$*.log flow/report.tcl

# Clock insertion by clock and gating group, clock cells and hold buffers at
# each corner: after the tree (placement estimate), after the global-route
# repair (global routes) and on the final extracted wires
TREE := $(foreach stage,4_cts 5_grt 6_final,$(foreach corner,SS TT FF,$(FLOW_DIR)/reports/$(stage)_tree_$(corner).rpt))
tree: $(TREE)

$(FLOW_DIR)/reports/4_cts_tree_%.rpt: $(FLOW_DIR)/4_cts.odb scripts/tree_figures.tcl
	@mkdir -p $(@D)
	DATABASE=$< CORNER=$* $(OPENROAD) scripts/tree_figures.tcl > $@
$(FLOW_DIR)/reports/5_grt_tree_%.rpt: $(FLOW_DIR)/5_grt.odb scripts/tree_figures.tcl
	@mkdir -p $(@D)
	DATABASE=$< CORNER=$* ROUTES=global $(OPENROAD) scripts/tree_figures.tcl > $@
$(FLOW_DIR)/reports/6_final_tree_%.rpt: $(FLOW_DIR)/6_final.odb scripts/tree_figures.tcl
	@mkdir -p $(@D)
	DATABASE=$< CORNER=$* SPEF=$(FLOW_DIR)/6_final.spef $(OPENROAD) scripts/tree_figures.tcl > $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, in either mode
flow-ci: $(FLOW_DIR)/3_gplace.odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/check_layout.log flow/check_layout.tcl
	$(OPENROAD) -log $(FLOW_DIR)/logs/test_route_retry.log scripts/test_route_retry.tcl
	if PLANT=no_retry $(OPENROAD) -log $(FLOW_DIR)/logs/test_route_retry_plant.log scripts/test_route_retry.tcl; then \
	  echo "FAIL: the router retry test passed with PLANT=no_retry"; exit 1; \
	fi
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) -log $(FLOW_DIR)/logs/check_$$mode.log flow/check_constraints.tcl || exit 1; \
	  if grep -E "STA-[0-9]+.* (not found|no valid objects)" $(FLOW_DIR)/logs/check_$$mode.log; then \
	    echo "FAIL $$mode: a constraint matches nothing"; exit 1; \
	  fi; \
	done

early: $(FLOW_DIR)/3_gplace.odb
	signoff run signoff/rcw.toml --early $(FLOW_DIR)/3_gplace.odb --out $(BUILD)/signoff/early

floorplan-check: $(FLOW_DIR)/3_gplace.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_DIR)/3_gplace.odb
