# Mutant runs of the testbench

ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

MUTANT_SOURCE ?= .
MUTANT_COPY ?= build/mutants/copy
MUTANT_RUN ?= serial
MUTANT_SEED ?= 1
MUTANT_PERIOD_NS ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(MUTANT_SOURCE)/design.json"))["clocks"][0]["period_ns"])')
MUTANT_LOG ?= $(MUTANT_COPY)/run.log
MUTANT_SCRATCH ?= build/mutants

.PHONY: mutant-bench hand-mutants

# Every patch in $(MUTANT_SOURCE)/tests/mutants against that folder's RTL and bench, copies in $(MUTANT_SCRATCH)
hand-mutants:
	@MAKE="$(MAKE)" scripts/mutants.sh $(MUTANT_SOURCE) $(MUTANT_SCRATCH)

# A run takes about a second, so a mutant that hangs the bench is cut short
mutant-bench: SIM_TIMEOUT_S = 300

# Write the file list, then run, keeping the exit status beside the log so that the target itself succeeds
mutant-bench:
	@$(PYTHON) -c 'import glob, json; design = json.load(open("$(MUTANT_SOURCE)/design.json")); \
	  files = sorted(glob.glob("$(MUTANT_SOURCE)/models/*.sv")) \
	    + ["$(MUTANT_COPY)/" + name for name in design["files"] + design["bench"]["files"]]; \
	  print("\n".join(files))' > $(MUTANT_COPY)/files.f
	@status=0; $(call simulate,$(MUTANT_COPY)/files.f,nfu_tb,$(MUTANT_SEED)) +test=$(MUTANT_RUN) \
	  +period_ns=$(MUTANT_PERIOD_NS) > $(MUTANT_LOG) 2>&1 || status=$$?; echo $$status > $(MUTANT_LOG).status
