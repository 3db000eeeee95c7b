# Functional ECO of release 1.3

# Folders and inputs
# The RTL and the flow of release 1.2 stay as they are, and make builds their layout in $(BUILD). The ECO's
# layout goes into $(ECO_BUILD) under the names of a finished flow build, so that the views and checks run there
# with BUILD=$(ECO_BUILD).
ECO_BUILD ?= build/nfu_eco
ECO_SOURCES ?= build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CHANGE = eco/serial_miss.tcl
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SOURCE_INPUTS = $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) design.json $(wildcard models/*.sv) \
  $(wildcard tests/eco_mutants/*.patch)
ECO_STAGE_INPUTS = $(BUILD)/9_finish.odb $(BUILD)/5_cts.chains eco/eco.tcl eco/netlist.tcl $(ECO_CHANGE) \
  $(SDC_FILES) $(FLOW_COMMON) $(ECO_HOOK)
ECO_VARS = BUILD=$(ECO_BUILD) SYN_DIR=$(ECO_BUILD) XPROP_DESIGN=eco/design.json

.PHONY: eco-sources eco-synth eco eco-gds eco-handoff-views eco-views eco-checks eco-picture eco-record-picture eco-cell-kinds

# Patch a copy of the RTL and testbench
# The copy also takes the memory models, the design file of release 1.2 for its file names, and the ECO's mutants,
# so that the mutant runs can take it as their source.
$(ECO_SOURCES)/sources.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_INPUTS) | cmp -s - $@ || sha256sum $(ECO_SOURCE_INPUTS) > $@

$(ECO_SOURCES)/patched: $(ECO_SOURCES)/sources.hash
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/models $(ECO_SOURCES)/tests
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb models design.json $(ECO_SOURCES)/
	cp -r tests/eco_mutants $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/patched

# Synthesize the changed RTL, the reference of the ECO's equivalence
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth SYN_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# Change the routed database of release 1.2
$(ECO_BUILD)/10_eco.hash: $(ECO_STAGE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_STAGE_INPUTS) | cmp -s - $@ || sha256sum $(ECO_STAGE_INPUTS) > $@

$(ECO_BUILD)/10_eco.odb: $(ECO_BUILD)/10_eco.hash
	BUILD_DIR=$(abspath $(ECO_BUILD)) NUM_THREADS=$(NUM_THREADS) SDC=$(abspath $(SDC)) \
	  FLOW_HOOKS=$(abspath $(FLOW_HOOKS)) ECO_START=$(abspath $(BUILD)/9_finish.odb) \
	  ECO_CHAINS=$(abspath $(BUILD)/5_cts.chains) ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_HOOK=$(abspath $(ECO_HOOK)) \
	  $(PNR) eco/eco.tcl 2>&1 | tee $(ECO_BUILD)/10_eco.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/9_finish.odb: $(ECO_BUILD)/10_eco.odb ;

eco: $(ECO_BUILD)/10_eco.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/gds_merge.py
	$(GDS_PYTHON) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ "$(LAYOUT_LEFS)" "$(CELL_GDS)"

eco-gds: eco-synth $(ECO_BUILD)/final.gds

# Views and checks of the ECO's layout
eco-handoff-views: eco-gds
	$(MAKE) --no-print-directory handoff-views $(ECO_VARS)

eco-views: eco-gds
	$(MAKE) --no-print-directory views $(ECO_VARS)

eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_VARS)

# Pictures of the ECO's cells on the whole die and near them, for the runs record
eco-picture: $(ECO_BUILD)/10_eco.odb scripts/eco_picture.tcl
	rm -f $(ECO_BUILD)/eco.png $(ECO_BUILD)/eco_near.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_BUILD)/final.def ECO_CELLS=$(ECO_BUILD)/10_eco.cells \
	  ECO_PICTURE=$(ECO_BUILD)/eco.png ECO_PICTURE_NEAR=$(ECO_BUILD)/eco_near.png \
	  $(OPENROAD) -no_init -no_splash -no_settings -gui scripts/eco_picture.tcl
	test -s $(ECO_BUILD)/eco.png && test -s $(ECO_BUILD)/eco_near.png

# The runs record's copy: the whole die and the cells' area side by side, 700 pixels high in 64 colours
eco-record-picture: eco-picture
	convert \( $(ECO_BUILD)/eco.png -resize x700 \) \( $(ECO_BUILD)/eco_near.png -resize x700 \) +append -colors 64 \
	  -set comment "made by make eco-record-picture from $(ECO_BUILD)/final.def" PNG8:runs/eco_serial_miss.png

# Placed cells by kind, before the clock tree of release 1.2 and at the end of the ECO
eco-cell-kinds: $(BUILD)/4_place.def $(ECO_BUILD)/final.def scripts/cell_kinds.tcl
	for def in $(BUILD)/4_place.def $(ECO_BUILD)/final.def; do \
	  CELL_DEF=$$def $(OPENROAD) -exit -no_init -no_splash scripts/cell_kinds.tcl; \
	done
