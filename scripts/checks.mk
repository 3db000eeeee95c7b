# Project checks beyond sign-off

CHECKS ?= build/checks
CHAIN_LIST ?= $(BUILD)/5_cts.chains
FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_DEF ?= $(BUILD)/final.def
XPROP_NETLIST ?= $(SYN_DIR)/synth.v
XPROP_DESIGN ?= design.json
SCAN_SEED ?= 1
XPROP_SEED ?= 1
CLOCK_SPEF ?=
CLOCK_CORNERS = SS FF
LATENCY_TABLE ?= $(CHECKS)/nfu_clock_latency.csv
POWER_DIR ?= build/signoff/nfu/power
POWER_NETLIST ?= $(BUILD)/final.v
POWER_ACTIVITY ?= $(POWER_DIR)/../activity/activity.tcl
PATH_DB ?= $(BUILD)/9_finish.odb
PATH_WIRES ?= build/signoff/nfu/parasitics/SS.spef
PATH_SLACK ?= 0

.PHONY: checks scan-sim xprop-sim clock-report vt-mix power-breakdown enable-duty path-classes spare-list

# Every check runs, and the target fails if any of them failed
checks:
	@status=0; \
	for check in scan-sim xprop-sim clock-report vt-mix spare-list handoff; do \
	  $(MAKE) --no-print-directory $$check || { echo "checks: $$check failed"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "checks: PASS"; else echo "checks: FAIL"; fi; \
	exit $$status

# Scan shift through every chain of the final netlist
# The spare cells and the flops that the layout leaves off the chains are read from its settings.
layout_setting = $(shell echo 'source flow/settings.tcl; puts $$$(1)' | FLOW_HOME=$(FLOW_HOME) $(TCLSH))

scan-sim:
	@mkdir -p $(CHECKS)/scan
	$(PYTHON) scripts/scan_shift_sim.py prepare --netlist $(FINAL_NETLIST) --chains $(CHAIN_LIST) --out $(CHECKS)/scan \
	  $(foreach pattern,$(call layout_setting,spare_off_chain_flops),--off-chain '$(pattern)') \
	  $(foreach pattern,$(call layout_setting,spare_names),--spare '$(pattern)')
	$(call simulate_netlist,$(CHECKS)/scan/files.f,nfu_scan_tb,$(SCAN_SEED)) +seed=$(SCAN_SEED) 2>&1 \
	  | tee $(CHECKS)/scan/sim.log
	$(PYTHON) scripts/scan_shift_sim.py check --out $(CHECKS)/scan --log $(CHECKS)/scan/sim.log

# Outputs after both resets, on the RTL and on the synthesized netlist
xprop-sim:
	@mkdir -p $(CHECKS)/xprop/rtl $(CHECKS)/xprop/netlist
	$(PYTHON) scripts/xprop_sim.py prepare --cpc $(CPC) --design $(XPROP_DESIGN) --out $(CHECKS)/xprop/rtl
	$(call simulate,$(CHECKS)/xprop/rtl/files.f,nfu_xprop_tb,$(XPROP_SEED)) 2>&1 | tee $(CHECKS)/xprop/rtl/sim.log
	$(PYTHON) scripts/xprop_sim.py check --out $(CHECKS)/xprop/rtl --log $(CHECKS)/xprop/rtl/sim.log
	$(PYTHON) scripts/xprop_sim.py prepare --netlist $(XPROP_NETLIST) --out $(CHECKS)/xprop/netlist
	$(call simulate_netlist,$(CHECKS)/xprop/netlist/files.f,nfu_xprop_tb,$(XPROP_SEED)) 2>&1 \
	  | tee $(CHECKS)/xprop/netlist/sim.log
	$(PYTHON) scripts/xprop_sim.py check --out $(CHECKS)/xprop/netlist --log $(CHECKS)/xprop/netlist/sim.log

# Clock arrival at every flop and macro, one corner a session, and the latency table of the hand-off
# The parasitics are extracted again when the layout's content changes, unless CLOCK_SPEF names a file. The
# extraction is that of the hand-off, with the platform's cut resistance, so that both give the same latencies.
$(CHECKS)/clock/layout.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL_DEF) | cmp -s - $@ || sha256sum $(FINAL_DEF) > $@

$(CHECKS)/clock/nfu.spef: $(CHECKS)/clock/layout.hash flow/parasitics.tcl
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$@ \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) flow/parasitics.tcl 2>&1 | tee $(@D)/extract.log

clock-report: $(or $(CLOCK_SPEF),$(CHECKS)/clock/nfu.spef)
	@rm -f $(CHECKS)/clock/clock_latency_*.csv $(LATENCY_TABLE)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  table=; [ $$corner != $(lastword $(CLOCK_CORNERS)) ] || table=LATENCY_TABLE=$(LATENCY_TABLE); \
	  env CLOCK_CORNER=$$corner CLOCK_CORNERS="$(CLOCK_CORNERS)" $$table LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$< \
	    SDC=constraints/nfu_func.sdc CHECKS_DIR=$(CHECKS)/clock $(PNR) scripts/clock_report.tcl 2>&1 \
	    | tee $(CHECKS)/clock/report_$$corner.log || status=1; \
	done; \
	exit $$status

# Spare cells of the final layout, each with its group, kind, master, place and the net that it drives if used,
# against the floorplan's list
# The list is made from the layout as it stands, so that it never reruns a stage of the flow in a fix's build.
SPARE_LIST ?= $(BUILD)/spare_cells.csv
SPARE_PLAN ?= $(BUILD)/1_floorplan.spares.csv

spare-list:
	@[ -f $(FINAL_DEF) ] || { echo "spare-list: no $(FINAL_DEF), so build the layout first"; exit 1; }
	SPARE_DEF=$(FINAL_DEF) SPARE_PLAN=$(SPARE_PLAN) SPARE_LIST=$(SPARE_LIST) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/spare_list.tcl

# Share of SLVT cells in the final netlist, and the width of the threshold layers along the rows of the layout
vt-mix:
	$(PYTHON) scripts/vt_mix.py $(FINAL_NETLIST) --rows $(FINAL_DEF) --lef $(LAYOUT_LEFS)

# Power of a sign-off run by part, clock gate and Vt flavour
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_DIR) $(POWER_NETLIST) --activity $(POWER_ACTIVITY)

# Enable duty of every clock gate in the sign-off activity, against the break-even set size
enable-duty:
	$(PYTHON) scripts/enable_duty.py $(POWER_NETLIST) $(POWER_ACTIVITY)

# Setup endpoints at SS under a slack, by class, on a routed stage and its wires (global_routing for the estimate)
path-classes:
	@mkdir -p $(CHECKS)/paths
	$(STAGE_ENV) STAGE_DB=$(PATH_DB) STAGE_WIRES=$(PATH_WIRES) PATH_TABLE=$(CHECKS)/paths/classes.csv \
	  PATH_SLACK=$(PATH_SLACK) $(PNR) scripts/path_classes.tcl 2>&1 | tee $(CHECKS)/paths/classes.log
