# gate-level simulations of the final netlist
.PHONY: gate-sims gatesim-bist gatesim-quote bist-faults seed-sweep seed-sweep-rtl seed-sweep-final

# The sign-off command's gatesim check runs every bench run on the final
# netlist, so the BIST and TAP runs are quoted from its report, not repeated.
# The bist and bist_fail runs read IDCODE and BYPASS through the TAP before
# BIST, and reset_tap reads IDCODE after trst_n.
GATESIM_QUOTED = test=bist test=bist_fail,* test=reset_tap

# from the full sign-off run, which make signoff has just made
gatesim-quote:
	$(PYTHON) scripts/quote_gatesim.py build/signoff/dobby_txd/report.json $(GATESIM_QUOTED)

# from a gatesim run of its own
GATESIM_OUT = build/signoff/gatesim
gatesim-bist: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(GATESIM_OUT)
	@rm -f $(GATESIM_OUT)/report.json
	signoff run signoff/dobby_txd.toml --only gatesim --out $(GATESIM_OUT) -j 4 > build/signoff/gatesim.log 2>&1 || true
	$(PYTHON) scripts/quote_gatesim.py $(GATESIM_OUT)/report.json $(GATESIM_QUOTED)

# BIST on the final netlist with each macro faulted alone, at each stuck value, and with none
FAULT_SIM_TESTS = bist bist_fault

bist-faults: $(FLOW_DIR)/6_final.odb
	FAULT_SIM_TESTS="$(FAULT_SIM_TESTS)" bash scripts/bist_fault_sim.sh $< build/gate_sim/bist_faults

# every bench run at other seeds, on the RTL and on the final netlist
SWEEP_SEEDS ?= 1-20

seed-sweep-rtl:
	SWEEP_SEEDS="$(SWEEP_SEEDS)" bash scripts/seed_sweep.sh rtl build/seed_sweep/rtl

seed-sweep-final: $(FLOW_DIR)/6_final.odb
	SWEEP_SEEDS="$(SWEEP_SEEDS)" bash scripts/seed_sweep.sh $< build/seed_sweep/final

seed-sweep:
	$(call run_checks,seed-sweep-rtl seed-sweep-final)

gate-sims:
	$(call run_checks,scan-shift gatesim-bist bist-faults)
