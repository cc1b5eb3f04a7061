# hand-off views
# Every mode and corner is written in an OpenROAD session of its own, with
# the final stage's parasitics. The kit has one set of extraction rules, so
# one SPEF serves every corner.
VIEWS_DESIGN ?= $(FLOW_DIR)/6_final.odb
VIEWS_SPEF ?= $(FLOW_DIR)/6_final.spef
VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_WORK = $(FLOW_DIR)/views_work
VIEWS_MODES = $(MODES)
VIEWS_CORNERS = SS TT FF

VIEWS_FILES = $(VIEWS_DIR)/dobby_txd.lef $(VIEWS_DIR)/dobby_txd.pins $(VIEWS_DIR)/dobby_txd.v \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/dobby_txd_$(mode).sdc) \
    $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/dobby_txd_$(mode)_$(corner).lib)) \
    $(VIEWS_DIR)/dobby_txd.spef $(VIEWS_DIR)/dobby_txd.gds

# one session: step, mode, corner
views_session = VIEWS_STEP=$(1) VIEWS_MODE=$(2) LIBERTY_CORNER=$(3) VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_SPEF=$(VIEWS_SPEF) \
    $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/$(@F).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(@F).log; exit 1; }

$(VIEWS_WORK)/views.inputs: $(VIEWS_DESIGN) $(VIEWS_SPEF) flow/views.tcl flow/load.tcl flow/liberty.tcl $(wildcard constraints/*) FORCE
	$(inputs)

$(VIEWS_DIR)/dobby_txd.lef $(VIEWS_DIR)/dobby_txd.pins &: $(VIEWS_WORK)/views.inputs
	$(call views_session,layout)

# pin order against the interface document
$(VIEWS_WORK)/pin_order.pass: $(VIEWS_DIR)/dobby_txd.pins doc/interface.rst scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --pin-order $< | tee $@.new
	@mv $@.new $@

# A mode's SDC is written once, at the slow corner, and every corner's model
# is made from it.
$(VIEWS_DIR)/dobby_txd_%.sdc: $(VIEWS_WORK)/views.inputs
	$(call views_session,sdc,$*,SS)

$(VIEWS_DIR)/dobby_txd_%_SS.lib: $(VIEWS_DIR)/dobby_txd_%.sdc
	$(call views_session,model,$*,SS)

$(VIEWS_DIR)/dobby_txd_%_TT.lib: $(VIEWS_DIR)/dobby_txd_%.sdc
	$(call views_session,model,$*,TT)

$(VIEWS_DIR)/dobby_txd_%_FF.lib: $(VIEWS_DIR)/dobby_txd_%.sdc
	$(call views_session,model,$*,FF)

$(VIEWS_DIR)/dobby_txd.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dobby_txd.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dobby_txd.v: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.v $@

.PHONY: views
views: $(VIEWS_FILES) $(VIEWS_WORK)/pin_order.pass
	@ls -l $(VIEWS_FILES)
