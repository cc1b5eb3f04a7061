# release 1.1, a functional ECO on release 1.0's final database
# The RTL and test changes are patches in eco/, applied to a copy of the
# sources. Release 1.0 is built from the unpatched files as before.
.PHONY: eco eco-source eco-synth eco-bench eco-layout eco-signoff-run eco-own-checks eco-scan-shift \
    eco-gatesim-quote eco-bist-faults eco-reset-xcheck eco-views eco-drc-windows
ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests
ECO_DESIGN = $(ECO_DIR)/design.json

$(ECO_DIR)/source.inputs: $(ECO_PATCHES) design.json $(shell git ls-files $(ECO_COPIED) 2>/dev/null) FORCE
	$(inputs)

# The design file names the patched copies, so that the sign-off command's
# bench, gate-level, coverage and mutant checks judge release 1.1.
$(ECO_DESIGN): $(ECO_DIR)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	    moved = lambda paths: [sys.argv[1] + "/" + path for path in paths]; \
	    design["files"] = moved(design["files"]); design["inc"] = moved(design["inc"]); \
	    design["bench"]["files"] = moved(design["bench"]["files"]); design["bench"]["inc"] = moved(design["bench"]["inc"]); \
	    design["bench"]["data"] = moved(design["bench"]["data"]); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $@

eco-source: $(ECO_DESIGN)

ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

# synthesis of the patched RTL, with the settings of release 1.0
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/results/asap7/dobby_txd/base/1_2_yosys.v

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# the bench of release 1.1 on its RTL, as in CI
eco-bench: $(ECO_DESIGN)
	signoff run signoff/dobby_txd_1_1.toml --only lock,design,bench --out build/signoff/eco_bench -j $(THREADS)

# the ECO on release 1.0's routed database
ECO_FLOW = $(ECO_DIR)/flow
ECO_CONES = $(ECO_DIR)/cones.tcl
ECO_OPENROAD = FLOW_DIR=$(ECO_FLOW) openroad -threads $(ROUTE_THREADS) -no_splash -exit

$(ECO_DIR)/cones.inputs: $(NETLIST) scripts/eco_cones.py FORCE
	$(inputs)

$(ECO_CONES): $(ECO_DIR)/cones.inputs eco-synth
	$(PYTHON) scripts/eco_cones.py $(NETLIST) $(ECO_NETLIST) $@ | tee $(ECO_DIR)/cones.log

ifneq ($(FLOW_DIR),$(ECO_FLOW))
# The stitch stage writes the chain file beside its database. Without a rule
# for it, make from an empty build folder stops on it, since make reads the
# folder before the stage has run.
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/4_scan.odb ;

$(ECO_FLOW)/eco_function.inputs: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/scan_chains.txt \
    $(ECO_CONES) flow/eco_function.tcl \
    flow/fill.tcl flow/corners.tcl $(PLACE_SDC) $(STAGE_TCL) FORCE
	$(inputs)

$(ECO_FLOW)/5_eco.odb: $(ECO_FLOW)/eco_function.inputs
	mkdir -p $(ECO_FLOW)/reports
	ECO_CONES=$(ECO_CONES) SCAN_CHAINS_INPUT=$(FLOW_DIR)/scan_chains.txt SCAN_CHAINS_OUTPUT=$(ECO_FLOW)/scan_chains.txt \
	    STAGE_INPUT=$(FLOW_DIR)/6_final.odb STAGE_SPEF=$(FLOW_DIR)/6_final.spef STAGE_OUTPUT=$@ \
	    $(ECO_OPENROAD) flow/eco_function.tcl 2>&1 | tee $(ECO_FLOW)/eco_function.log | sed "/^\[INFO DRT/d"
endif

# The ECO's database goes through release 1.0's final, extraction, GDS and
# picture rules in its own folder. Its ECO stage is marked old there (-o), so
# that the sub-make never rebuilds release 1.0's stages in that folder.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) -o $(ECO_FLOW)/5_eco.odb

eco-layout: $(ECO_FLOW)/5_eco.odb
	$(ECO_MAKE) $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final.png $(ECO_FLOW)/6_final_small.png \
	    $(ECO_FLOW)/reports/6_final.timing

# sign-off of release 1.1 and the project's own checks on its final database
ECO_SIGNOFF = build/signoff/dobby_txd_1_1
eco-signoff-run:
	@mkdir -p build/signoff
	signoff run signoff/dobby_txd_1_1.toml --out $(ECO_SIGNOFF) -j $(THREADS) $(if $(filter 1,$(RECORD)),--record) 2>&1 \
	    | tee $(ECO_SIGNOFF).log

eco-own-checks:
	$(ECO_MAKE) own-checks

eco-scan-shift:
	bash scripts/scan_shift_sim.sh $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/scan_chains.txt $(ECO_DIR)/scan

eco-gatesim-quote:
	$(PYTHON) scripts/quote_gatesim.py $(ECO_SIGNOFF)/report.json $(GATESIM_QUOTED)

eco-bist-faults:
	DESIGN_FILE=$(ECO_DESIGN) FAULT_SIM_TESTS="$(FAULT_SIM_TESTS)" \
	    bash scripts/bist_fault_sim.sh $(ECO_FLOW)/6_final.odb $(ECO_DIR)/bist_faults

eco-reset-xcheck:
	bash scripts/reset_xcheck.sh $(CURDIR) $(ECO_FLOW)/6_final.odb $(ECO_DIR)/xcheck

eco-views:
	$(ECO_MAKE) views

eco-drc-windows:
	$(ECO_MAKE) drc-windows

ECO_CHECKS = eco-signoff-run eco-own-checks eco-scan-shift eco-gatesim-quote eco-bist-faults eco-reset-xcheck

eco: eco-layout
	$(call run_checks,$(ECO_CHECKS))
