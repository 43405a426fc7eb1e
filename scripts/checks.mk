# PROJECT CHECKS

BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
ORFS_VARS ?= $(abspath $(BUILD))/orfs/objects/asap7/ulladulla/base/vars.tcl

CHECKS_BUILD = $(BUILD)/checks
CHECKS_LOGS = $(BUILD)/logs
FINAL_DB ?= $(BUILD)/final.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_DB ?= $(FINAL_DB)
NETLIST ?= $(CHECKS_BUILD)/final.v
VT_INPUT ?= $(FINAL_DB)
BUS_DB ?= $(FINAL_DB)
BUS_SPEF ?= $(BUILD)/final.spef
BUS_OUTPUT ?= doc/bus_plan.rst

CHECK_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(ORFS_VARS) FLOW_BUILD=$(BUILD) DESIGN_NAME=ulladulla
CHECK_OPENROAD = $(CHECK_ENV) openroad -no_init -no_splash -exit
CELL_MODELS = $(CHECKS_BUILD)/cell_models.v scripts/clock_gate_cells.v scripts/fakeram_model.v
VERILATOR_FLAGS = -Iscripts --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# $(call logged,command,log): runs the command into its log, prints the log and
# keeps the command's status, so no pipe can hide a failure.
logged = mkdir -p $(CHECKS_LOGS); $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# $(call rejects,case,command): the command must fail on the case, and its log
# must hold the line after 'expect:' in the case.
define rejects
	@mkdir -p $(CHECKS_LOGS)
	@log=$(CHECKS_LOGS)/bad_$(basename $(notdir $(1))).log; \
	expected=$$(sed -n 's,^\(#\|//\) expect: ,,p' $(1)); \
	if [ -z "$$expected" ]; then echo "$(1) has no expect: line"; exit 1; fi; \
	if $(2) > $$log 2>&1; then echo "$(1): the check passed a bad input, see $$log"; exit 1; fi; \
	grep -qF -- "$$expected" $$log || { echo "$(1): failed without '$$expected', see $$log"; exit 1; }; \
	echo "$(1): rejected as expected ($$expected)"
endef

.PHONY: checks checks-bad scan-shift scan-shift-bad four-state four-state-bad \
	scan-chains scan-chains-bad vt-share vt-share-bad bus-plan bus-plan-bad

checks: scan-chains scan-shift four-state vt-share bus-plan
checks-bad: scan-chains-bad scan-shift-bad four-state-bad vt-share-bad bus-plan-bad

# NETLIST AND CELL MODELS
$(CHECKS_BUILD)/final.v: $(FINAL_DB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUTPUT=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl

$(CHECKS_BUILD)/cell_models.v: $(ORFS_VARS) scripts/cell_models.tcl
	mkdir -p $(@D)
	$(CHECK_ENV) MODELS_OUTPUT=$@ yosys -q -c scripts/cell_models.tcl

# SCAN SHIFT
SCAN_SHIFT = $(CHECKS_BUILD)/scan_shift/scan_shift

$(SCAN_SHIFT): scripts/scan_shift.sv scripts/netlist_ports.svh $(NETLIST) $(CELL_MODELS)
	verilator $(VERILATOR_FLAGS) --top-module scan_shift -Mdir $(@D) -o $(@F) $(filter-out %.svh,$^) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }

scan-shift: $(SCAN_SHIFT) $(SCAN_CHAINS)
	@$(call logged,$(SCAN_SHIFT) +chains=$(SCAN_CHAINS),$(CHECKS_LOGS)/scan_shift.log)

scan-shift-bad: $(SCAN_SHIFT)
	$(call rejects,tests/cases/scan_shift.txt,$(SCAN_SHIFT) +chains=tests/cases/scan_shift.txt)

# FOUR-STATE RESET
FOUR_STATE = iverilog -g2012 -Iscripts -s four_state -o

four-state: scripts/four_state.sv scripts/netlist_ports.svh $(NETLIST) $(CELL_MODELS)
	$(FOUR_STATE) $(CHECKS_BUILD)/four_state.vvp $(filter-out %.svh,$^)
	@$(call logged,vvp -n $(CHECKS_BUILD)/four_state.vvp,$(CHECKS_LOGS)/four_state.log)

four-state-bad: scripts/four_state.sv scripts/netlist_ports.svh tests/cases/four_state.v $(CELL_MODELS)
	$(FOUR_STATE) $(CHECKS_BUILD)/four_state_bad.vvp $(filter-out %.svh,$^)
	$(call rejects,tests/cases/four_state.v,vvp -n $(CHECKS_BUILD)/four_state_bad.vvp)

# SCAN CHAINS
scan-chains: $(SCAN_DB) $(SCAN_CHAINS)
	@$(call logged,CHAINS_DB=$(SCAN_DB) CHAINS_FILE=$(SCAN_CHAINS) $(CHECK_OPENROAD) scripts/scan_chains.tcl,$(CHECKS_LOGS)/scan_chains.log)

scan-chains-bad:
	$(call rejects,tests/cases/scan_chains.txt,CHAINS_DB=$(SCAN_DB) CHAINS_FILE=tests/cases/scan_chains.txt $(CHECK_OPENROAD) scripts/scan_chains.tcl)

# SLVT SHARE
vt-share: $(VT_INPUT)
	@$(call logged,VT_INPUT=$(VT_INPUT) $(CHECK_OPENROAD) scripts/vt_share.tcl,$(CHECKS_LOGS)/vt_share.log)

vt-share-bad: $(ORFS_VARS)
	$(call rejects,tests/cases/vt_share.v,VT_INPUT=tests/cases/vt_share.v $(CHECK_OPENROAD) scripts/vt_share.tcl)

# BUS PLAN
# BUS_SPEF= (empty) takes placement-estimated parasitics on a placed database.
bus-plan: $(BUS_DB) $(BUS_SPEF)
	@$(call logged,BUS_DB=$(BUS_DB) BUS_SPEF=$(BUS_SPEF) BUS_OUTPUT=$(BUS_OUTPUT) $(CHECK_OPENROAD) scripts/bus_plan.tcl,$(CHECKS_LOGS)/bus_plan.log)

bus-plan-bad: $(BUS_DB)
	$(call rejects,tests/cases/bus_plan.spef,BUS_DB=$(BUS_DB) BUS_SPEF=tests/cases/bus_plan.spef BUS_OUTPUT=$(CHECKS_BUILD)/bus_plan_bad.rst $(CHECK_OPENROAD) scripts/bus_plan.tcl)
