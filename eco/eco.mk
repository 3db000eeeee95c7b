# Metal-only fix of release 2.1 on the routed layout of release 2.0

# Folders and inputs
# The RTL, testbench and flow of release 2.0 stay as they are, and make builds its layout in $(BUILD). The change
# to the RTL and the testbench is kept as patches in eco/, which make applies to a copy in $(ECO_SOURCES), with the
# memory models, the design file and the hand-written mutants. A mutant in eco/mutants replaces the one of the same
# name in the copy, or joins it. The copy is synthesized into $(ECO_BUILD) only as the reference of the
# equivalence checks.
# The fix changes the finished layout in $(BUILD) and writes its own under the names of a finished flow build, so
# that the views and checks run there with BUILD=$(ECO_BUILD). The change is a netlist script that ECO_CHANGE names
# (see eco/netlist.tcl for the edits it may use). A change that only connects spare cells leaves every cell, its
# place and the fill as they are; one that adds cells takes the repair rounds of eco/eco.tcl.
ECO_BUILD ?= $(BUILD)_eco
ECO_SOURCES ?= build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_MUTANTS = $(sort $(wildcard eco/mutants/*.patch))
ECO_CHANGE ?= eco/serial_followers.tcl
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SOURCE_INPUTS = $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) design.json $(wildcard models/*.sv) \
  $(wildcard tests/mutants/*.patch) $(ECO_MUTANTS)
ECO_STAGE_INPUTS = $(BUILD)/9_finish.odb $(BUILD)/5_cts.chains eco/eco.tcl eco/netlist.tcl $(ECO_CHANGE) \
  $(SDC_FILES) $(FLOW_COMMON) $(ECO_HOOK)
ECO_VARS = BUILD=$(ECO_BUILD) SYN_DIR=$(ECO_BUILD) XPROP_DESIGN=eco/design.json RTL_FILES="$(ECO_RTL_FILES)"
# lookup_takes_second_half changes serial_lookup alone, which serial_taken now covers, so it is equivalent at the
# ports; the mutants of serial_taken in eco/mutants take its place.
ECO_MUTANTS_DROPPED = lookup_takes_second_half
# A metal-only change is routed on these layers, the lowest that reach from the spare groups
ECO_LAYERS ?= M2-M4
# The fix starts from the routed layout of release 2.0, whose final.def the release run of efff314 wrote
ECO_START_SHA256 ?= 758cf3fa84a5bde0760e441a2cc83e44d6e9ff2c92d5b372d1496b428449150c

.PHONY: eco-sources eco-synth eco-stage eco-gds eco-handoff-views eco-views eco-spare-list eco-checks eco-picture \
  eco-record-picture eco-cell-kinds eco-mutants eco-paths eco-guard eco-diff

# Patch a copy of the RTL, the testbench and the mutants
$(ECO_SOURCES)/sources.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_INPUTS) | cmp -s - $@ || sha256sum $(ECO_SOURCE_INPUTS) > $@

$(ECO_SOURCES)/patched: $(ECO_SOURCES)/sources.hash
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/models $(ECO_SOURCES)/tests
	mkdir -p $(ECO_SOURCES)/tests/mutants
	cp -r rtl tb models design.json $(ECO_SOURCES)/
	cp tests/mutants/*.patch $(ECO_SOURCES)/tests/mutants/
	$(if $(ECO_MUTANTS),cp $(ECO_MUTANTS) $(ECO_SOURCES)/tests/mutants/)
	rm -f $(addprefix $(ECO_SOURCES)/tests/mutants/,$(addsuffix .patch,$(ECO_MUTANTS_DROPPED)))
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/patched

# Hand-written mutants against the patched copy
eco-mutants: eco-sources
	$(MAKE) --no-print-directory -f scripts/mutants.mk hand-mutants MUTANT_SOURCE=$(ECO_SOURCES) \
	  MUTANT_SCRATCH=build/eco_mutants MUTANT_COPY=build/eco_mutants/copy

# Synthesize the changed RTL, the reference of the fix's equivalence
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth SYN_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# Change the routed database of release 2.0
# The stage first checks that the layout that make rebuilt is the one of release 2.0.
$(ECO_BUILD)/10_eco.hash: $(ECO_STAGE_INPUTS) FORCE
	@test -n "$(ECO_CHANGE)" || { echo "eco: name the netlist change with ECO_CHANGE=FILE"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_STAGE_INPUTS); echo "layers $(ECO_LAYERS)"; } | cmp -s - $@ || \
	  { sha256sum $(ECO_STAGE_INPUTS); echo "layers $(ECO_LAYERS)"; } > $@

$(ECO_BUILD)/10_eco.odb: $(ECO_BUILD)/10_eco.hash
	@start=$$(sha256sum < $(BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$start" != "$(ECO_START_SHA256)" ]; then \
	  echo "eco: $(BUILD)/final.def is $$start, not the layout of release 2.0 ($(ECO_START_SHA256))"; exit 1; \
	fi; echo "eco: $(BUILD)/final.def is the layout of release 2.0 ($$start)"
	BUILD_DIR=$(abspath $(ECO_BUILD)) NUM_THREADS=$(NUM_THREADS) SDC=$(abspath $(SDC)) \
	  FLOW_HOOKS=$(abspath $(FLOW_HOOKS)) ECO_START=$(abspath $(BUILD)/9_finish.odb) \
	  ECO_CHAINS=$(abspath $(BUILD)/5_cts.chains) ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_HOOK=$(abspath $(ECO_HOOK)) \
	  ECO_SPARES=$(abspath $(BUILD)/spare_cells.csv) ECO_LAYERS=$(ECO_LAYERS) \
	  $(PNR) eco/eco.tcl 2>&1 | tee $(ECO_BUILD)/10_eco.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/9_finish.odb $(ECO_BUILD)/5_cts.chains: $(ECO_BUILD)/10_eco.odb ;

# The spare list of release 2.0 names the spares that the change may take
$(BUILD)/spare_cells.csv: $(BUILD)/final.def scripts/spare_list.tcl
	$(MAKE) --no-print-directory spare-list

$(ECO_BUILD)/10_eco.hash: $(BUILD)/spare_cells.csv

eco-stage: $(ECO_BUILD)/10_eco.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/gds_merge.py
	$(GDS_PYTHON) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ "$(LAYOUT_LEFS)" "$(CELL_GDS)"

eco-gds: eco-synth $(ECO_BUILD)/final.gds

# Hold a fix's build to the fix
# The views and checks run in it with BUILD set to it, where no stage of the flow may run, and its layout must
# differ from the start.
eco-guard:
	@for file in $(ECO_BUILD)/final.def $(ECO_BUILD)/10_eco.odb; do \
	  [ -f $$file ] || { echo "eco: no $$file, so run the fix first (make eco-stage)"; exit 1; }; \
	done
	@! ls $(ECO_BUILD)/[0-9]_*.hash >/dev/null 2>&1 || { echo "eco: flow stages ran in $(ECO_BUILD)"; exit 1; }
	@[ "$$(sha256sum < $(ECO_BUILD)/final.def | cut -d' ' -f1)" != "$(ECO_START_SHA256)" ] || \
	  { echo "eco: $(ECO_BUILD)/final.def is the start's layout"; exit 1; }

# Layers and nets that the fix changed, against the start
# Every net whose wires differ is listed, so that make eco-paths times the nets that the router moved too.
eco-diff: eco-guard $(ECO_BUILD)/final.gds $(BUILD)/final.gds scripts/eco_diff.py
	$(GDS_PYTHON) scripts/eco_diff.py $(BUILD)/final.def $(ECO_BUILD)/final.def --nets $(ECO_BUILD)/10_eco.nets \
	  --rerouted $(ECO_BUILD)/10_eco.rerouted --gds $(BUILD)/final.gds $(ECO_BUILD)/final.gds \
	  --lyp-names "$(ECO_LAYER_NAMES)" 2>&1 | tee $(ECO_BUILD)/eco_diff.log

ECO_LAYER_NAMES = M1=19/0,M2=20/0,M3=30/0,M4=40/0,M5=50/0,M6=60/0,M7=70/0,M8=80/0,M9=90/0,V0=18/0,V1=21/0,V2=25/0,\
V3=35/0,V4=45/0,V5=55/0,V6=65/0,V7=75/0,V8=85/0,V9=95/0,M1.PIN=19/251,M2.PIN=20/251,M3.PIN=30/251,M4.PIN=40/251,\
M5.PIN=50/251,M6.PIN=60/251,M7.PIN=70/251,M8.PIN=80/251,M9.PIN=90/251

# Views and checks of the fix's layout
# Its spare list marks each used spare with the net that it drives, against the floorplan of release 2.0.
eco-spare-list: eco-guard
	$(MAKE) --no-print-directory spare-list $(ECO_VARS) SPARE_PLAN=$(BUILD)/1_floorplan.spares.csv

eco-handoff-views: eco-gds
	@$(MAKE) --no-print-directory eco-guard
	$(MAKE) --no-print-directory handoff-views $(ECO_VARS)

eco-views: eco-gds eco-spare-list
	@$(MAKE) --no-print-directory eco-guard
	$(MAKE) --no-print-directory views $(ECO_VARS) SPARE_PLAN=$(BUILD)/1_floorplan.spares.csv

eco-checks: eco-guard
	$(MAKE) --no-print-directory checks $(ECO_VARS) SPARE_PLAN=$(BUILD)/1_floorplan.spares.csv

# Slack of the changed cone at SS and FF on the fix's own extraction
# The flow's own extraction serves both corners, and each corner is timed in a session of its own. With
# ECO_PATHS_SPEF=extract a layout such as the start is extracted afresh in the same way.
ECO_PATHS_DB ?= $(ECO_BUILD)/9_finish.odb
ECO_PATHS_SPEF ?= $(ECO_BUILD)/10_eco.spef
ECO_PATHS_NETS ?= $(ECO_BUILD)/10_eco.rerouted
ECO_PATHS_LOG ?= $(ECO_BUILD)/eco_paths

eco-paths: $(ECO_PATHS_DB) scripts/eco_paths.tcl
	for corner in slow fast; do \
	  BUILD_DIR=$(abspath $(ECO_BUILD)) NUM_THREADS=$(NUM_THREADS) ECO_DB=$(abspath $(ECO_PATHS_DB)) \
	    ECO_SPEF=$(if $(filter extract,$(ECO_PATHS_SPEF)),extract,$(abspath $(ECO_PATHS_SPEF))) ECO_NETS=$(abspath $(ECO_PATHS_NETS)) ECO_CORNER=$$corner \
	    SDC=$(abspath $(SDC)) FLOW_HOOKS=$(abspath $(FLOW_HOOKS)) \
	    $(PNR) scripts/eco_paths.tcl 2>&1 | tee $(ECO_PATHS_LOG)_$$corner.log; \
	done

# Pictures of the fix's cells on the whole die and near them, for the runs record
# The used spare cells are marked in one colour, the other spare cells in another, and the changed nets with the
# cells on them in a third, on the picture near them.
eco-picture: $(ECO_BUILD)/10_eco.odb scripts/eco_picture.tcl
	rm -f $(ECO_BUILD)/eco.png $(ECO_BUILD)/eco_near.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_BUILD)/final.def ECO_CELLS=$(ECO_BUILD)/10_eco.cells ECO_NETS=$(ECO_BUILD)/10_eco.nets \
	  ECO_PICTURE=$(ECO_BUILD)/eco.png ECO_PICTURE_NEAR=$(ECO_BUILD)/eco_near.png \
	  $(OPENROAD) -no_init -no_splash -no_settings -gui scripts/eco_picture.tcl
	test -s $(ECO_BUILD)/eco.png && test -s $(ECO_BUILD)/eco_near.png

# The runs record's copy: the whole die and the cells' area side by side, 700 pixels high in 64 colours
eco-record-picture: eco-picture
	convert \( $(ECO_BUILD)/eco.png -resize x700 \) \( $(ECO_BUILD)/eco_near.png -resize x700 \) +append -colors 64 \
	  -set comment "made by make eco-record-picture from $(ECO_BUILD)/final.def" PNG8:runs/metal_fix.png

# Placed cells by kind, at the end of release 2.0 and at the end of the fix
eco-cell-kinds: $(BUILD)/final.def $(ECO_BUILD)/final.def scripts/cell_kinds.tcl
	for def in $(BUILD)/final.def $(ECO_BUILD)/final.def; do \
	  CELL_DEF=$$def $(OPENROAD) -exit -no_init -no_splash scripts/cell_kinds.tcl; \
	done
