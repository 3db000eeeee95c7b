# Arnica-NFU build

NUM_THREADS ?= 4
THREADS = $(NUM_THREADS)
BUILD ?= build/nfu
SYN_DIR ?= $(BUILD)
EQ_NETLIST ?= $(BUILD)/4_place.v

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

NETLIST ?= $(SYN_DIR)/synth.v
SDC ?= constraints/nfu_func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
SIGNOFF_CONFIG ?= signoff/nfu.toml
OPENROAD ?= openroad
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PNR = $(LAYPNR) $(LAYPNR_FLAGS)
STAGE_ENV = BUILD_DIR=$(abspath $(BUILD)) NUM_THREADS=$(NUM_THREADS) NETLIST=$(abspath $(NETLIST)) SDC=$(abspath $(SDC)) \
  $(if $(FLOW_HOOKS),FLOW_HOOKS=$(abspath $(FLOW_HOOKS)))
FLOW_COMMON = flow/settings.tcl flow/load.tcl

.PHONY: floorplan place early check-floorplan picture bumps ci signoff cts route finish gds FORCE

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

$(eval $(call stage,1_floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON),floorplan))
$(eval $(call stage,2_scan,$(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON),scan_swap))
$(eval $(call stage,3_grid,$(BUILD)/2_scan.odb flow/power_grid.tcl $(FLOW_COMMON),power_grid))
$(eval $(call stage,4_place,$(BUILD)/3_grid.odb flow/place.tcl flow/scan_stitch.tcl $(SDC_FILES) $(FLOW_COMMON),place))
$(eval $(call stage,5_cts,$(BUILD)/4_place.odb flow/cts.tcl $(SDC_FILES) $(FLOW_COMMON),cts))
$(eval $(call stage,6_route,$(BUILD)/5_cts.odb flow/route.tcl $(SDC_FILES) $(FLOW_COMMON),route))
$(eval $(call stage,7_finish,$(BUILD)/6_route.odb flow/finish.tcl $(FLOW_COMMON),finish))

$(BUILD)/3_grid.def: $(BUILD)/3_grid.odb
$(BUILD)/4_place.def $(BUILD)/4_place.v: $(BUILD)/4_place.odb
$(BUILD)/final.def: $(BUILD)/7_finish.odb

floorplan: $(BUILD)/3_grid.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
finish: $(BUILD)/7_finish.odb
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

$(BUILD)/nfu.png: $(BUILD)/4_place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -no_settings -gui scripts/layout_picture.tcl

bumps: $(BUILD)/power_sources.toml

$(BUILD)/power_sources.toml: $(BUILD)/3_grid.def scripts/power_bumps.tcl
	GRID_DEF=$< BUMP_FILE=$@ $(OPENROAD) -exit -no_init -no_splash scripts/power_bumps.tcl

# Continuous integration
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_THREADS)
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) eqcheck

# Whole flow to GDS and sign-off
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS)
