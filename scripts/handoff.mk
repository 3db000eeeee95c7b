# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SDC ?= constraints/nfu_func.sdc
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_LAYOUT = $(BUILD)/9_finish.odb $(FINAL_DEF) $(FINAL_NETLIST) $(BUILD)/final.gds
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef _ss.lib _ff.lib .v .spef .sdc _clock_latency.csv)
HANDOFF_ENV = $(STAGE_ENV) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP).spef) \
  HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/timing/$(TOP)_model.sdc)
CHECK_VIEWS = HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS)

.PHONY: handoff check-handoff

# The views are made from the layout as it stands, and never rerun a stage of it. A view is made again when
# the content of the layout changes, which the hash file follows.
$(HANDOFF_DIR)/layout.hash: FORCE
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@for file in $(HANDOFF_LAYOUT); do \
	  [ -f $$file ] || { echo "handoff: no $$file, so build the layout first (make gds)"; exit 1; }; \
	done
	@[ $(BUILD)/final.gds -nt $(FINAL_DEF) ] || { echo "handoff: $(BUILD)/final.gds is older than $(FINAL_DEF) (make gds)"; exit 1; }
	@sha256sum $(HANDOFF_LAYOUT) | cmp -s - $@ || sha256sum $(HANDOFF_LAYOUT) > $@

# Copy the layout and the routed netlist
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/layout.hash
	cp $(BUILD)/final.gds $@
	@echo "handoff: wrote $@"

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/layout.hash
	cp $(FINAL_NETLIST) $@
	@echo "handoff: wrote $@"

# Write the abstract
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/layout.hash flow/abstract.tcl $(FLOW_COMMON)
	$(STAGE_ENV) HANDOFF_LEF=$(abspath $@) $(PNR) flow/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/abstract.log \
	  || { rm -f $@; exit 1; }

# Extract the parasitics
# The router's own extraction (8_eco.spef) gave 15% more wire capacitance per net than the sign-off extraction
# of the same layout, so OpenROAD extracts with the kit's rules and the platform's cut resistance. That matched
# the sign-off extraction in total capacitance and resistance.
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_DIR)/layout.hash flow/parasitics.tcl flow/settings.tcl
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$@ $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) \
	  flow/parasitics.tcl 2>&1 | tee $(HANDOFF_LOGS)/parasitics.log || { rm -f $@; exit 1; }

# Write the timing models, one session a corner
$(HANDOFF_DIR)/timing/$(TOP)_model.sdc: $(HANDOFF_SDC) $(SDC_FILES) flow/handoff_sdc.tcl
	$(TCLSH) flow/handoff_sdc.tcl model $(HANDOFF_SDC) $@

$(HANDOFF_DIR)/$(TOP)_ss.lib: HANDOFF_CORNER = slow
$(HANDOFF_DIR)/$(TOP)_ff.lib: HANDOFF_CORNER = fast
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/layout.hash $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/timing/$(TOP)_model.sdc \
  flow/timing_model.tcl $(FLOW_COMMON)
	$(HANDOFF_ENV) HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_MODEL=$(abspath $@) $(PNR) flow/timing_model.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/timing_model_$*.log || { rm -f $@; exit 1; }

# Tabulate the clock latency of every flop and memory, on the parasitics of the hand-off
# A missed clock target fails make checks, not the hand-off, so it is only reported here. The report's folder
# is made first, since the clock report makes it only when it extracts. LATENCY_TABLE keeps its default,
# because on make's command line it would reach the report of every corner, and each but the last would then
# fail to join the table.
$(HANDOFF_DIR)/$(TOP)_clock_latency.csv: $(HANDOFF_DIR)/$(TOP).spef scripts/clock_report.tcl scripts/checks.mk
	@mkdir -p $(HANDOFF_DIR)/checks/clock
	@$(MAKE) --no-print-directory clock-report CHECKS=$(HANDOFF_DIR)/checks CLOCK_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	  || echo "handoff: the clock report missed a target, see $(HANDOFF_DIR)/checks/clock"
	@[ -s $(HANDOFF_DIR)/checks/nfu_clock_latency.csv ] || { echo "handoff: the clock report wrote no latency table"; exit 1; }
	cp $(HANDOFF_DIR)/checks/nfu_clock_latency.csv $@
	@echo "handoff: wrote $@"

# Write the standalone constraints
$(HANDOFF_DIR)/$(TOP).sdc: $(HANDOFF_SDC) $(SDC_FILES) flow/handoff_sdc.tcl $(HANDOFF_DIR)/$(TOP)_clock_latency.csv
	$(TCLSH) flow/handoff_sdc.tcl standalone $(HANDOFF_SDC) $@ $(HANDOFF_DIR)/$(TOP)_clock_latency.csv

handoff: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory check-handoff

# Read the views back
# Both checks run, and the target fails if either did.
check-handoff:
	@mkdir -p $(HANDOFF_LOGS); status=0; \
	$(CHECK_VIEWS) scripts/check_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_views.log || status=1; \
	$(CHECK_VIEWS) scripts/check_netlist_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_netlist_views.log || status=1; \
	if [ $$status -ne 0 ]; then rm -f $(HANDOFF_DIR)/$(TOP).sha256; echo "handoff: FAIL"; exit 1; fi; \
	cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) && sha256sum $(notdir $(HANDOFF_VIEWS)) > $(TOP).sha256; \
	echo "handoff: PASS, views and their checksums ($(TOP).sha256) in $(HANDOFF_DIR)"
