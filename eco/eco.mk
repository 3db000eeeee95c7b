# Functional ECO on the routed layout

# Folders and inputs
# The ECO changes the finished layout in $(BUILD) and writes its own under the names of a finished flow build, so
# that the views and checks run there with BUILD=$(ECO_BUILD). The change is a netlist script that ECO_CHANGE names
# (see eco/netlist.tcl for the edits it may use), and the changed RTL, synthesized into $(ECO_BUILD), is the
# reference of the ECO's equivalence.
ECO_BUILD ?= $(BUILD)_eco
ECO_CHANGE ?=
ECO_STAGE_INPUTS = $(BUILD)/9_finish.odb $(BUILD)/5_cts.chains eco/eco.tcl eco/netlist.tcl $(ECO_CHANGE) \
  $(SDC_FILES) $(FLOW_COMMON) $(ECO_HOOK)
ECO_VARS = BUILD=$(ECO_BUILD) SYN_DIR=$(ECO_BUILD)

.PHONY: eco-stage eco-gds eco-handoff-views eco-checks

# Change the routed database
$(ECO_BUILD)/10_eco.hash: $(ECO_STAGE_INPUTS) FORCE
	@test -n "$(ECO_CHANGE)" || { echo "eco: name the netlist change with ECO_CHANGE=FILE"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(ECO_STAGE_INPUTS) | cmp -s - $@ || sha256sum $(ECO_STAGE_INPUTS) > $@

$(ECO_BUILD)/10_eco.odb: $(ECO_BUILD)/10_eco.hash
	BUILD_DIR=$(abspath $(ECO_BUILD)) NUM_THREADS=$(NUM_THREADS) SDC=$(abspath $(SDC)) \
	  FLOW_HOOKS=$(abspath $(FLOW_HOOKS)) ECO_START=$(abspath $(BUILD)/9_finish.odb) \
	  ECO_CHAINS=$(abspath $(BUILD)/5_cts.chains) ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_HOOK=$(abspath $(ECO_HOOK)) \
	  $(PNR) eco/eco.tcl 2>&1 | tee $(ECO_BUILD)/10_eco.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/9_finish.odb: $(ECO_BUILD)/10_eco.odb ;

eco-stage: $(ECO_BUILD)/10_eco.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/gds_merge.py
	$(GDS_PYTHON) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ "$(LAYOUT_LEFS)" "$(CELL_GDS)"

eco-gds: $(ECO_BUILD)/final.gds

# Views and checks of the ECO's layout
eco-handoff-views: eco-gds
	$(MAKE) --no-print-directory handoff-views $(ECO_VARS)

eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_VARS)
