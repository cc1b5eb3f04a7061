# own layout checks on the routed database
FINAL_ODB ?= $(FLOW_DIR)/6_final.odb
OWN_CHECKS = $(FLOW_DIR)/reports/own_checks.txt

# A run can tighten a limit, never loosen it, for example
# LIMITS="slvt_share=10 ir_drop=2".
LIMITS ?=

.PHONY: own-checks
own-checks:
	@mkdir -p $(FLOW_DIR)/reports
	@rm -f $(OWN_CHECKS)
	@set -o pipefail; failed=0; \
	test -f $(FINAL_ODB) || { echo "no database $(FINAL_ODB)" | tee $(OWN_CHECKS); exit 1; }; \
	$(PYTHON) scripts/check_layout.py $(FINAL_ODB) $(addprefix --limit ,$(filter-out ir_drop=%,$(LIMITS))) 2>&1 \
	    | grep -v "^\[INFO" | tee -a $(OWN_CHECKS) || failed=1; \
	FLOW_DIR=$(FLOW_DIR) STAGE_INPUT=$(FINAL_ODB) LIMITS="$(LIMITS)" \
	    openroad -threads 4 -no_splash -exit flow/ir_final.tcl > $(FLOW_DIR)/ir_final.log 2>&1 || failed=1; \
	grep "^load \|^worst node\|^ir_drop_" $(FLOW_DIR)/ir_final.log | tee -a $(OWN_CHECKS); \
	if [ $$(grep -c "^ir_drop_" $(FLOW_DIR)/ir_final.log) -ne 2 ]; then \
	    echo "ir_drop did not finish, see $(FLOW_DIR)/ir_final.log" | tee -a $(OWN_CHECKS); failed=1; \
	fi; \
	exit $$failed

# the kit's deck on windows of the die
# The sign-off command's drc check runs the deck on 69 of the die's 345
# windows a run and seldom draws those over the macros. This runs the same
# deck on the windows given, all by default, and judges every rule but those
# in signoff/drc_window_rules.txt.
DRC_WINDOWS ?= all
MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef

.PHONY: drc-windows
drc-windows: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(FLOW_DIR)/reports
	$(PYTHON_EXE) scripts/drc_windows.py $< $(FLOW_DIR)/drc_windows --rules signoff/drc_window_rules.txt \
	    --def $(FLOW_DIR)/6_final.def $(addprefix --lef ,$(MACRO_LEFS)) \
	    --windows $(DRC_WINDOWS) --jobs $(THREADS) | tee $(FLOW_DIR)/reports/drc_windows.txt
