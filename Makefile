SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include flow/settings.mk

# OpenROAD runs on 8 threads, the most this shared machine gives one flow.
THREADS = 8
FLOW_DIR ?= build/flow
OPENROAD = FLOW_DIR=$(FLOW_DIR) openroad -threads $(THREADS) -no_splash -exit

# The detailed router's wires depend on its thread count, so it always runs
# on 14, in the routing stage and in the ECO, whatever THREADS is.
ROUTE_THREADS = 14
ROUTE_OPENROAD = FLOW_DIR=$(FLOW_DIR) openroad -threads $(ROUTE_THREADS) -no_splash -exit
PYTHON ?= python3

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BUMP_FILE ?= signoff/dobby_txd_common.toml
export BUMP_FILE

.SECONDARY:
.PHONY: all synth floorplan ir place cts route signoff signoff-run scan-shift ci-flow check-floorplan early clean-flow function model-test reset-xcheck ci FORCE
all: place

# A stage reruns when the content of one of its inputs changes. Each stage
# depends on a list of its inputs' checksums, which is rewritten only when a
# checksum differs.
define inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAGE_TCL = flow/load.tcl flow/liberty.tcl flow/case_points.tcl flow/settings.mk constraints/func.sdc $(wildcard constraints/*.tcl)

# synthesis
# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 is barred because it has no scan twin.
NETLIST = $(FLOW_DIR)/results/asap7/dobby_txd/base/1_2_yosys.v
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    PROJECT_DIR=$(CURDIR) \
    WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
    RTL_FILES="$(abspath $(RTL_FILES))" \
    DONT_USE_CELLS="$(DONT_USE_CELLS)" \
    NUM_CORES=$(THREADS)

$(FLOW_DIR)/synth.inputs: $(RTL_FILES) flow/config.mk flow/settings.mk FORCE
	$(inputs)

$(NETLIST): $(FLOW_DIR)/synth.inputs
	$(ORFS) $(abspath $(NETLIST)) 2>&1 | tee $(FLOW_DIR)/synth.log > /dev/null
	@grep -E " cells$$|Chip area" $(FLOW_DIR)/reports/asap7/dobby_txd/base/synth_stat.txt
	@touch $@

synth: $(NETLIST)

# floorplan, scan replacement and power grid
$(FLOW_DIR)/floorplan.inputs: $(NETLIST) flow/floorplan.tcl $(STAGE_TCL) FORCE
	$(inputs)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	NETLIST=$(NETLIST) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log | sed "/PPL-0070/d"

ifneq ($(wildcard flow/scan_replace.tcl),)
GRID_INPUT = $(FLOW_DIR)/2_scan.odb
$(FLOW_DIR)/scan_replace.inputs: $(FLOW_DIR)/2_floorplan.odb flow/scan_replace.tcl FORCE
	$(inputs)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/scan_replace.inputs
	SCAN_INPUT_DB=$(FLOW_DIR)/2_floorplan.odb SCAN_OUTPUT_DB=$@ \
	    $(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(FLOW_DIR)/scan_replace.log
else
GRID_INPUT = $(FLOW_DIR)/2_floorplan.odb
endif

# The grid takes only the power sources from the sign-off configuration. They
# are copied out of it and the copy is rewritten only when they change, so
# that another edit of the configuration does not rebuild the layout.
POWER_SOURCES = $(FLOW_DIR)/power_sources.toml
$(POWER_SOURCES): $(BUMP_FILE) FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import sys, tomllib; sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; print("[power.sources]"); print("\n".join(f"{net} = {points}" for net, points in sources.items()))' $(BUMP_FILE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/pdn.inputs: $(GRID_INPUT) flow/pdn.tcl $(POWER_SOURCES) $(STAGE_TCL) FORCE
	$(inputs)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.inputs
	BUMP_FILE=$(POWER_SOURCES) STAGE_INPUT=$(GRID_INPUT) STAGE_OUTPUT=$@ \
	    $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log | sed "/PPL-0070/d; /PDN-0001/d"

floorplan: $(FLOW_DIR)/3_pdn.odb

# static drop of the grid alone, before placement
$(FLOW_DIR)/ir.inputs: $(FLOW_DIR)/3_pdn.odb flow/ir.tcl signoff/dobby_txd.limits.toml FORCE
	$(inputs)

$(FLOW_DIR)/ir.txt: $(FLOW_DIR)/ir.inputs
	STAGE_INPUT=$(FLOW_DIR)/3_pdn.odb $(OPENROAD) flow/ir.tcl 2>&1 | tee $(FLOW_DIR)/ir.log
	grep "power estimate\|total load\|^Net\|Worstcase IR\|Percentage\|worst node" $(FLOW_DIR)/ir.log > $@

ir: $(FLOW_DIR)/ir.txt

# placement
# Placement and its repair read one constraint file in which every test mode's
# paths are live.
PLACE_SDC = constraints/flow.sdc

PLACE_SCRIPT = flow/global_place.tcl

$(FLOW_DIR)/global_place.inputs: $(FLOW_DIR)/3_pdn.odb $(PLACE_SCRIPT) flow/checks.tcl $(PLACE_SDC) $(STAGE_TCL) FORCE
	$(inputs)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/global_place.inputs
	STAGE_INPUT=$(FLOW_DIR)/3_pdn.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) $(PLACE_SCRIPT) 2>&1 | tee $(FLOW_DIR)/global_place.log | sed "/PPL-0070/d"

ifneq ($(wildcard flow/scan_stitch.tcl),)
DETAIL_INPUT = $(FLOW_DIR)/4_scan.odb
$(FLOW_DIR)/scan_stitch.inputs: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl flow/settings.mk FORCE
	$(inputs)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/scan_stitch.inputs
	SCAN_INPUT_DB=$(FLOW_DIR)/4_global_place.odb SCAN_OUTPUT_DB=$@ SCAN_CHAINS_FILE=$(FLOW_DIR)/scan_chains.txt \
	    $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(FLOW_DIR)/scan_stitch.log
else
DETAIL_INPUT = $(FLOW_DIR)/4_global_place.odb
endif

$(FLOW_DIR)/detail_place.inputs: $(DETAIL_INPUT) flow/detail_place.tcl flow/checks.tcl $(PLACE_SDC) $(STAGE_TCL) FORCE
	$(inputs)

$(FLOW_DIR)/5_detail_place.odb: $(FLOW_DIR)/detail_place.inputs
	STAGE_INPUT=$(DETAIL_INPUT) STAGE_OUTPUT=$@ \
	    $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/detail_place.log | sed "/PPL-0070/d"

# timing in every mode
# Placement is timed at SS with ideal clocks. From the clock tree on, clocks
# are propagated and hold is read at FF as well. Each mode and corner is a
# session of its own, five at a time.
MODES = func shift capture bist tap
PARASITICS_4_global_place = placement
PARASITICS_5_detail_place = placement
PARASITICS_5_cts = tree
PARASITICS_5_global_route = global_route
PARASITICS_5_route = $(FLOW_DIR)/5_route.spef
PARASITICS_6_final = $(FLOW_DIR)/6_final.spef
CORNERS_5_cts = SS FF
CORNERS_5_global_route = SS FF
CORNERS_5_route = SS FF
CORNERS_6_final = SS FF

$(FLOW_DIR)/reports/%.timing.inputs: $(FLOW_DIR)/%.odb flow/report.tcl flow/load.tcl flow/liberty.tcl $(wildcard constraints/*) FORCE
	$(inputs)

$(FLOW_DIR)/reports/5_route.timing.inputs: $(FLOW_DIR)/5_route.spef
$(FLOW_DIR)/reports/6_final.timing.inputs: $(FLOW_DIR)/6_final.spef

$(FLOW_DIR)/reports/%.timing: $(FLOW_DIR)/reports/%.timing.inputs
	@rm -f $@ $(@D)/$*_*.failed
	@for corner in $(or $(CORNERS_$*),SS); do \
	    for mode in $(MODES); do \
	        log=$(@D)/$*_$${mode}_$$corner.log; \
	        MODE=$$mode STAGE=$* LIBERTY_CORNER=$$corner PARASITICS=$(PARASITICS_$*) STAGE_INPUT=$(FLOW_DIR)/$*.odb \
	            FLOW_DIR=$(FLOW_DIR) openroad -threads 1 -no_splash -exit flow/report.tcl > $$log 2>&1 \
	            || touch $(@D)/$*_$${mode}_$$corner.failed & \
	    done; \
	    wait; \
	done
	@for failed in $$(ls $(@D)/$*_*.failed 2>/dev/null); do \
	    tail -20 $${failed%.failed}.log; exit 1; \
	done
	@for corner in $(or $(CORNERS_$*),SS); do \
	    for mode in $(MODES); do head -1 $(@D)/$*_$${mode}_$${corner}_summary.txt | tee -a $@; done; \
	done

# congestion from a global route, and pictures of the placement
$(FLOW_DIR)/reports/congestion.inputs: $(FLOW_DIR)/5_detail_place.odb flow/congestion.tcl flow/picture.py FORCE
	$(inputs)

$(FLOW_DIR)/reports/5_detail_place.congestion: $(FLOW_DIR)/reports/congestion.inputs
	STAGE_INPUT=$(FLOW_DIR)/5_detail_place.odb $(OPENROAD) flow/congestion.tcl 2>&1 | tee $(FLOW_DIR)/congestion.log \
	    | grep "overflow\|Total\|wire length" > $@
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/5_detail_place.def $(FLOW_DIR)/5_detail_place.png \
	    $(FLOW_DIR)/5_detail_place_small.png

place: $(FLOW_DIR)/reports/4_global_place.timing $(FLOW_DIR)/reports/5_detail_place.timing \
       $(FLOW_DIR)/reports/5_detail_place.congestion

# clock tree and its repair
$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/5_detail_place.odb flow/cts.tcl flow/corners.tcl flow/checks.tcl $(PLACE_SDC) $(STAGE_TCL) FORCE
	$(inputs)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/cts.inputs
	STAGE_INPUT=$(FLOW_DIR)/5_detail_place.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log | sed "/PPL-0070/d"

cts: $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/reports/5_cts.timing

# global route and its repair
$(FLOW_DIR)/global_route.inputs: $(FLOW_DIR)/5_cts.odb flow/global_route.tcl flow/corners.tcl flow/checks.tcl $(PLACE_SDC) $(STAGE_TCL) FORCE
	$(inputs)

$(FLOW_DIR)/5_global_route.odb: $(FLOW_DIR)/global_route.inputs
	STAGE_INPUT=$(FLOW_DIR)/5_cts.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/global_route.log | sed "/PPL-0070/d"

# detailed route, then fill
# The routed database is saved before fill, so that a failing fill step
# does not cost the hours of routing.
$(FLOW_DIR)/detail_route.inputs: $(FLOW_DIR)/5_global_route.odb flow/detail_route.tcl FORCE
	$(inputs)

$(FLOW_DIR)/5_detail_route.odb: $(FLOW_DIR)/detail_route.inputs
	STAGE_INPUT=$(FLOW_DIR)/5_global_route.odb STAGE_OUTPUT=$@ \
	    $(ROUTE_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/detail_route.log | sed "/^\[INFO DRT/d"

$(FLOW_DIR)/fill.inputs: $(FLOW_DIR)/5_detail_route.odb flow/route_fill.tcl flow/fill.tcl FORCE
	$(inputs)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/fill.inputs
	STAGE_INPUT=$(FLOW_DIR)/5_detail_route.odb STAGE_OUTPUT=$@ \
	    $(OPENROAD) flow/route_fill.tcl 2>&1 | tee $(FLOW_DIR)/fill.log

# parasitics of the routed database
# The date line is blanked, so that a stage reading the file reruns only
# when the parasitics change.
$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb flow/extract.tcl
	STAGE_INPUT=$< SPEF_OUTPUT=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/extract_$*.log | tail -3
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@

# ECO on the routed database
# It repairs what extraction shows and routes the changed nets again; on a
# clean database it writes the database unchanged.
$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef flow/eco.tcl flow/eco_swap.tcl flow/eco_skew.tcl flow/eco_ir.tcl flow/ir_load.tcl flow/eco_electrical.tcl flow/fill.tcl flow/corners.tcl flow/load.tcl signoff/dobby_txd.limits.toml $(PLACE_SDC) $(STAGE_TCL) FORCE
	$(inputs)

# The ECO repairs by threshold voltage swaps first. What they leave is
# repaired by resizing and buffering, and the changed nets are routed again.
# ECO_REROUTE = 0 stops after the swaps and reports what is left.
ECO_REROUTE ?= 1
$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.inputs
	STAGE_INPUT=$(FLOW_DIR)/5_route.odb MOVES_OUTPUT=$(FLOW_DIR)/eco_ir_moves.txt $(OPENROAD) flow/eco_ir.tcl 2>&1 \
	    | tee $(FLOW_DIR)/eco_ir.log | grep "^eco"
	ECO_REROUTE=$(ECO_REROUTE) STAGE_INPUT=$(FLOW_DIR)/5_route.odb STAGE_SPEF=$(FLOW_DIR)/5_route.spef STAGE_OUTPUT=$@ \
	    STAGE_MOVES=$(FLOW_DIR)/eco_ir_moves.txt \
	    $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log | sed "/^\[INFO DRT/d"

# drivers of the slew misses that the ECO's route leaves, moved and routed
# again; on a clean database the stage writes it unchanged
$(FLOW_DIR)/drivers.inputs: $(FLOW_DIR)/5_eco.odb $(FLOW_DIR)/5_eco.spef flow/eco_drivers.tcl flow/fill.tcl flow/corners.tcl $(PLACE_SDC) $(STAGE_TCL) FORCE
	$(inputs)

$(FLOW_DIR)/5_drivers.odb: $(FLOW_DIR)/drivers.inputs
	STAGE_INPUT=$(FLOW_DIR)/5_eco.odb STAGE_SPEF=$(FLOW_DIR)/5_eco.spef STAGE_OUTPUT=$@ \
	    $(ROUTE_OPENROAD) flow/eco_drivers.tcl 2>&1 | tee $(FLOW_DIR)/eco_drivers.log | sed "/^\[INFO DRT/d"

# final database, DEF and netlist
$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/5_drivers.odb flow/final.tcl FORCE
	$(inputs)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.inputs
	STAGE_INPUT=$(FLOW_DIR)/5_drivers.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/final.log

# GDS
# The flow's stream-out finds the cells' LEF files relative to the DEF's
# folder, so the DEF is streamed from the flow's results folder.
RESULTS = $(FLOW_DIR)/results/asap7/dobby_txd/base
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	mkdir -p $(RESULTS) $(FLOW_DIR)/logs/asap7/dobby_txd/base
	cp $(FLOW_DIR)/6_final.def $(RESULTS)/6_final.def
	$(ORFS) do-gds 2>&1 | tee $(FLOW_DIR)/gds.log | tail -5
	cp $(RESULTS)/6_final.gds $@

# pictures of the final layout, the small one for the README
$(FLOW_DIR)/6_final.png $(FLOW_DIR)/6_final_small.png &: $(FLOW_DIR)/6_final.odb flow/picture.py
	PICTURE_LAYERS="OUTLINE M2 M3 M4 M5 M6 M7" $(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/6_final.def \
	    $(FLOW_DIR)/6_final.png $(FLOW_DIR)/6_final_small.png

route: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png $(FLOW_DIR)/6_final_small.png \
       $(FLOW_DIR)/reports/5_global_route.timing $(FLOW_DIR)/reports/5_route.timing \
       $(FLOW_DIR)/reports/6_final.timing

# checks
check-floorplan: $(DETAIL_INPUT)
	$(PYTHON) scripts/check_floorplan.py $< flow/settings.mk

early: $(DETAIL_INPUT)
	signoff run signoff/dobby_txd.toml --early $<

# CI: the flow through global placement. The stage itself fails on an
# illegal macro or an unconnected supply pin, and the timing reports on an
# unconstrained endpoint or a constraint that matches nothing.
ci-flow: $(FLOW_DIR)/reports/4_global_place.timing check-floorplan

# function: bench, coverage and mutants through the sign-off command
function:
	signoff run signoff/dobby_txd.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

reset-xcheck:
	bash scripts/reset_xcheck.sh

# protocol models, outside CI
include protocol/model.mk

# own layout checks, gate-level simulation and hand-off views
include $(wildcard scripts/*.mk)

# Every check runs even when an earlier one fails, and the last line counts
# them.
define run_checks
@passed=0; failed=0; \
for check in $(1); do \
    echo "$@: $$check"; \
    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "$@: $$check failed"; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# The sign-off command's bench, coverage and mutants run in the background,
# beside the flow through global placement, which takes longer.
CI_CHECKS = model-test reset-xcheck ci-flow early
CI_BACKGROUND = function

# CI's flow runs in a folder of its own and places without the timing-driven
# mode, whose repair takes about six sevenths of the stage's time. None of its
# checks depends on timing-driven placement, and the release flow in
# build/flow keeps it.
CI_FLOW = FLOW_DIR=build/ci/flow PLACE_SCRIPT=flow/ci_place.tcl

ci:
	@mkdir -p build
	@for check in $(CI_BACKGROUND); do \
	    rm -f build/ci_$$check.status; \
	    ($(MAKE) --no-print-directory $$check THREADS=4 > build/ci_$$check.log 2>&1; echo $$? > build/ci_$$check.status) & \
	done; \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    echo "$@: $$check"; \
	    if $(MAKE) --no-print-directory $$check $(CI_FLOW); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$@: $$check failed"; fi; \
	done; \
	wait; \
	for check in $(CI_BACKGROUND); do \
	    echo "$@: $$check"; \
	    cat build/ci_$$check.log; \
	    if [ "$$(cat build/ci_$$check.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$@: $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off: the command in every mode and corner, then the project's own
# scripts on the final database
# The run writes its figures to runs/signoff.csv, to be committed with the
# database's records. RECORD=0 compares them with that file instead.
RECORD ?= 1
signoff-run: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/reports/6_final.timing
	@mkdir -p build/signoff
	signoff run signoff/dobby_txd.toml --out build/signoff/dobby_txd -j $(THREADS) $(if $(filter 1,$(RECORD)),--record) 2>&1 \
	    | tee build/signoff/dobby_txd.log

scan-shift: $(FLOW_DIR)/6_final.odb
	bash scripts/scan_shift_sim.sh $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.txt build/scan/final

SIGNOFF_CHECKS = signoff-run own-checks scan-shift gatesim-quote bist-faults reset-xcheck

# The flow is built first, so that a failing stage stops the run instead of
# being tried again by every check that reads the final database.
signoff: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/reports/6_final.timing
	$(call run_checks,$(SIGNOFF_CHECKS))

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
