# release 1.1, a functional ECO on release 1.0's final database
# The RTL and test changes are patches in eco/, applied to a copy of the
# sources. Release 1.0 is built from the unpatched files as before.
.PHONY: eco eco-source eco-synth eco-bench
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
