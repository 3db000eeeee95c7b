# Tool commands and options

# Tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
LAYPNR_FLAGS ?= -no_init -no_splash -exit -threads $(THREADS)
POPPY ?= poppy
EQCHECK ?= eqcheck
TCLSH ?= tclsh
PYTHON ?= python3
THREADS ?= 4

# Settings of the tools for the layout stages and for the timing models of the hand-off
FLOW_HOOKS ?= tools/hooks
MODEL_HOOKS ?= tools/hooks
ECO_HOOK ?= tools/eco_hook.tcl

# Design
TOP ?= nfu
CPC ?= 4
DESIGN_JSON ?= design.json
ifndef RTL_FILES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
endif
ifndef RTL_INCLUDE
RTL_INCLUDE := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
endif

# SS libraries
# LVT is the base flavour and SLVT serves the late paths. The SLVT sequential library is left out, so that every
# flop and clock gate is LVT. The memories come last, since the first file sets the units.
FLOW_HOME ?= /opt/orfs/flow
# The layout stages find the kit through the environment, which a clean shell may not set
export FLOW_HOME
ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS ?= \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/fakeram_256x128.lib \
  $(ASAP7_LIB)/fakeram7_64x28.lib \
  $(ASAP7_LIB)/fakeregfile_64x64.lib

ASAP7_LEF ?= $(FLOW_HOME)/platforms/asap7/lef
SYN_LEFS ?= $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# Synthesis
SYN_DIR ?= build/syn
SYN_EFFORT ?= medium
SYN_CLOCK_GATING ?= 1
SYN_CLOCK_GATE_BITS ?= 2
SYN_LEAK_PRICE ?=
SYN_MODES ?= constraints/nfu_func.sdc constraints/nfu_shift.sdc
SYN_SETTINGS = $(TOP) CHILDREN_PER_CYCLE=$(CPC) $(SYN_EFFORT) gating=$(SYN_CLOCK_GATING):$(SYN_CLOCK_GATE_BITS) leak=$(SYN_LEAK_PRICE) $(RTL_FILES) $(RTL_INCLUDE)
SYN_INPUTS = $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYN_DIR)/settings.txt

# Simulation of the project's own checks
# $(call simulate,FILE_LIST,TOP,SEED) runs a testbench in four states, and simulate_netlist runs one on a
# netlist with the kit's cell models, without their specify blocks. The scan shift of the placed netlist, before
# the clock tree, ran fastest on one thread (2.2 minutes, against 2.5 on two and 3.1 on four). That of the routed
# netlist takes about 10 s.
SIM_THREADS ?= 1
SIM_TIMEOUT_S ?= 900
simulate = timeout $(SIM_TIMEOUT_S) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) \
  -f $(1) --top $(2) --seed $(3)
simulate_netlist = $(call simulate,$(1),$(2),$(3),-nospecify)

# Equivalence
EQ_NETLIST ?= $(SYN_DIR)/synth.v
EQ_DIR ?= $(dir $(EQ_NETLIST))eqcheck
EQ_WALL ?= 3600

.PHONY: synth reference equivalence force-settings

# Rebuild when a setting changes, not only a file
$(SYN_DIR)/settings.txt: force-settings
	@mkdir -p $(SYN_DIR)
	@echo "$(SYN_SETTINGS)" | cmp -s - $@ || echo "$(SYN_SETTINGS)" > $@

synth: $(SYN_DIR)/synth.v

$(SYN_DIR)/synth.v: SHELL := /bin/bash
$(SYN_DIR)/synth.v: .SHELLFLAGS := -o pipefail -c
$(SYN_DIR)/synth.v: $(SYN_INPUTS)
	@echo "synthesis: $(TOP) with CHILDREN_PER_CYCLE=$(CPC) into $(SYN_DIR), log in $(SYN_DIR)/synth.log"
	@$(GATESYN) tools/synth.tcl -out $(SYN_DIR) -top $(TOP) -files "$(RTL_FILES)" -include "$(RTL_INCLUDE)" \
	  -parameters "CHILDREN_PER_CYCLE=$(CPC)" -libs "$(SS_LIBS)" -lefs "$(SYN_LEFS)" -modes "$(SYN_MODES)" \
	  -effort $(SYN_EFFORT) -clock_gating $(SYN_CLOCK_GATING) -clock_gate_bits $(SYN_CLOCK_GATE_BITS) \
	  -leak_price "$(SYN_LEAK_PRICE)" -threads $(THREADS) 2>&1 | tee $(SYN_DIR)/synth.log

reference: $(SYN_DIR)/reference.v

$(SYN_DIR)/reference.v: $(RTL_FILES) $(SYN_DIR)/settings.txt
	@echo "reference: $(TOP) with CHILDREN_PER_CYCLE=$(CPC) into $@"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) $(addprefix -I ,$(RTL_INCLUDE)) --ignore-assertions \
	  -G CHILDREN_PER_CYCLE=$(CPC) --remove-port scan_out --findings $@.findings -o $@ $(RTL_FILES)

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and up a refused input or a failed run.
equivalence: $(SYN_DIR)/reference.v $(SYN_DIR)/synth.v $(EQ_NETLIST)
	@$(TCLSH) tools/eqcheck_job.tcl -top $(TOP) -netlist $(EQ_NETLIST) -reference $(SYN_DIR)/reference.v \
	  -hints $(SYN_DIR)/stages -dir $(EQ_DIR) -libs "$(SS_LIBS)" -wall $(EQ_WALL) -threads $(THREADS)
	@cd $$(realpath $(EQ_DIR)) || exit 5; status=0; $(EQCHECK) --config job.yaml || status=$$?; \
	  echo "eqcheck: $(EQ_NETLIST) exit $$status"; exit $$status
