# Arnica-NFU build

NUM_THREADS ?= 4
THREADS = $(NUM_THREADS)
BUILD ?= build/nfu_dense
SYN_DIR ?= $(BUILD)
EQ_NETLIST ?= $(BUILD)/4_place.v

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

NETLIST ?= $(SYN_DIR)/synth.v
SDC ?= constraints/nfu_func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
SIGNOFF_CONFIG ?= signoff/nfu_dense.toml
OPENROAD ?= openroad
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_FLAVOURS = L SL R
CELL_LEFS = $(foreach vt,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS = $(foreach vt,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR = $(LAYPNR) $(LAYPNR_FLAGS)
STAGE_ENV = BUILD_DIR=$(abspath $(BUILD)) NUM_THREADS=$(NUM_THREADS) NETLIST=$(abspath $(NETLIST)) SDC=$(abspath $(SDC)) \
  $(if $(FLOW_HOOKS),FLOW_HOOKS=$(abspath $(FLOW_HOOKS)))
# The hooks of the layout tool change what a stage does, so a stage reruns when one of them changes
FLOW_COMMON = flow/settings.tcl flow/load.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

.PHONY: floorplan place early check-floorplan picture picture-final readme-picture record-picture cell-kinds bumps ci signoff cts groute route eco recover finish gds FORCE

# Layout stages
# A stage reruns only when the content of its inputs changes: the hash file beside each output is rewritten, and so
# made newer than the output, only when the hash differs.
define stage
$(BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	$(STAGE_ENV) $(PNR) flow/$(3).tcl 2>&1 | tee $(BUILD)/$(1).log
endef

$(eval $(call stage,1_floorplan,$(NETLIST) flow/floorplan.tcl flow/spare_cells.tcl $(FLOW_COMMON),floorplan))
$(eval $(call stage,2_scan,$(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON),scan_swap))
$(eval $(call stage,3_grid,$(BUILD)/2_scan.odb flow/power_grid.tcl $(FLOW_COMMON),power_grid))
$(eval $(call stage,4_place,$(BUILD)/3_grid.odb flow/place.tcl flow/scan_stitch.tcl $(SDC_FILES) $(FLOW_COMMON),place))
$(eval $(call stage,5_cts,$(BUILD)/4_place.odb flow/cts.tcl flow/clock_gates.tcl flow/scan_order.tcl flow/scan_stitch.tcl $(SDC_FILES) $(FLOW_COMMON),cts))
$(eval $(call stage,6_groute,$(BUILD)/5_cts.odb flow/groute.tcl $(SDC_FILES) $(FLOW_COMMON),groute))
$(eval $(call stage,7_route,$(BUILD)/6_groute.odb flow/route.tcl $(SDC_FILES) $(FLOW_COMMON),route))
$(eval $(call stage,8_eco,$(BUILD)/7_route.odb flow/eco.tcl $(SDC_FILES) $(FLOW_COMMON),eco))
$(eval $(call stage,8_1_recover,$(BUILD)/8_eco.odb flow/recover.tcl $(SDC_FILES) $(FLOW_COMMON),recover))
$(eval $(call stage,9_finish,$(BUILD)/8_1_recover.odb flow/finish.tcl $(FLOW_COMMON),finish))

# The stage writes these too. The empty recipes have make look at them again once the stage has run.
$(BUILD)/3_grid.def: $(BUILD)/3_grid.odb ;
$(BUILD)/4_place.def $(BUILD)/4_place.v: $(BUILD)/4_place.odb ;
$(BUILD)/5_cts.chains: $(BUILD)/5_cts.odb ;
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/9_finish.odb ;

floorplan: $(BUILD)/3_grid.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb
recover: $(BUILD)/8_1_recover.odb
finish: $(BUILD)/9_finish.odb
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.def scripts/gds_merge.py
	$(GDS_PYTHON) scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ "$(LAYOUT_LEFS)" "$(CELL_GDS)"

# Checks of the placed design
early: $(BUILD)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(NUM_THREADS)

check-floorplan: $(BUILD)/3_grid.def $(BUILD)/4_place.def
	GRID_DEF=$(BUILD)/3_grid.def PLACED_DEF=$(BUILD)/4_place.def \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

picture: $(BUILD)/nfu.png

# The GUI exits with status 0 even when the script fails, so each recipe checks that the picture was written.
$(BUILD)/nfu.png: $(BUILD)/4_place.def scripts/layout_picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -no_settings -gui scripts/layout_picture.tcl
	test -s $@

# The README's picture of the final layout, 761 pixels wide
PICTURE_RESOLUTION ?= 0.2

picture-final: $(BUILD)/nfu_final.png

$(BUILD)/nfu_final.png: $(BUILD)/final.def scripts/layout_picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(OPENROAD) -no_init -no_splash -no_settings -gui scripts/layout_picture.tcl
	test -s $@

# The README's copy, 600 pixels wide in 64 colours
readme-picture: $(BUILD)/nfu_final.png
	convert $< -resize 600x -colors 64 -set comment "made by make readme-picture from $(BUILD)/final.def" PNG8:doc/layout.png

# The runs record's picture of this layout beside that of release 2.1, both at 600 pixels for 152.3 um
RECORD_PICTURE_BASE ?= d8a6838
record-picture: doc/layout.png
	git show $(RECORD_PICTURE_BASE):doc/layout.png > $(BUILD)/base_layout.png
	convert \( doc/layout.png \) \( $(BUILD)/base_layout.png -resize 522x \) -gravity south -background white +append +repage -colors 64 \
	  -set comment "made by make record-picture from doc/layout.png and that of $(RECORD_PICTURE_BASE)" PNG8:runs/outline_restored.png

# Placed cells by kind, before the clock tree and at the end
cell-kinds: $(BUILD)/4_place.def $(BUILD)/final.def scripts/cell_kinds.tcl
	for def in $(BUILD)/4_place.def $(BUILD)/final.def; do \
	  CELL_DEF=$$def $(OPENROAD) -exit -no_init -no_splash scripts/cell_kinds.tcl; \
	done

bumps: $(BUILD)/power_sources.toml

$(BUILD)/power_sources.toml: $(BUILD)/3_grid.def scripts/power_bumps.tcl
	GRID_DEF=$< BUMP_FILE=$@ $(OPENROAD) -exit -no_init -no_splash scripts/power_bumps.tcl

# Continuous integration
# The sign-off command's checks of the sources, the hand-written mutants, then the layout through placement with
# the early sign-off, the placed-design check and the equivalence of the placed netlist with the RTL.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS)
	$(MAKE) -f scripts/mutants.mk hand-mutants
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) equivalence

# Whole flow to GDS and sign-off
# The hand-off views and the spare-cell list are built first, because sign-off compares the copies in views/ with
# them. The project's own checks, the views' included, run after the sign-off command even when it fails, and make
# fails if either did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF_FLAGS ?=

signoff: gds handoff-views spare-list
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	if grep -qs '^checks:' $(MAKEFILE_LIST); then $(MAKE) checks || { [ $$status -ne 0 ] || status=1; }; \
	else echo "signoff: the Makefile has no checks target, so the project's own checks did not run"; fi; \
	exit $$status
include scripts/checks.mk
include model/model.mk
include scripts/handoff.mk
