SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD ?= build/flow

# Every stage runs at one thread count, in CI and in the full build alike, so
# that a stage repeats exactly.
NUM_CORES = 12

# THE CLOCK
# The functional period in ps. It feeds synthesis (flow/config.mk), the
# functional SDC and the budgets of the integration tables. Releases 1.0 and
# 1.1 run at 1066.6 ps (937.5 MHz); the 1000 MHz grade sets 1000 (grade_1000/).
CLOCK_PERIOD_PS ?= 1066.6
export CLOCK_PERIOD_PS

# MEMORY
# A detailed route or an ECO of the whole layout takes 24 to 27 GB at its peak
# (release 1.0's route and ECO, release 1.1's ECO route, the grade's route and
# ECO), and the machine has 47 GB. Those stages take this lock, so that two of
# them never run at once, whichever builds run side by side on the machine.
HEAVY_LOCK ?= /tmp/ulladulla-detailed-route.lock
HEAVY = flock $(HEAVY_LOCK) env

# ORFS SYNTHESIS
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/ulladulla/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/ulladulla/base
ORFS_VARS = $(ORFS_WORK)/objects/asap7/ulladulla/base/vars.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)

RTL_FILES ?= rtl/ulladulla_pkg.sv $(filter-out rtl/ulladulla_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES
CONSTRAINTS = $(wildcard constraints/*.sdc)

# OWN STAGES
OPENROAD = FLOW_BUILD=$(BUILD) FLOW_VARS=$(ORFS_VARS) openroad -threads $(NUM_CORES) -no_init -no_splash -exit
STAGE_SCRIPTS = flow/setup.tcl $(CONSTRAINTS)

.PHONY: synth synth-modules floorplan macros pins pdn scan global place ci-flow check-floorplan check-cases early clean

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/placed.odb

$(ORFS_VARS): flow/config.mk
	$(ORFS) vars

# ORFS tracks the sources but not its settings, so it starts afresh each time.
$(BUILD)/synth.v: $(RTL_FILES) flow/config.mk $(CONSTRAINTS) | $(BUILD)/logs
	$(ORFS) clean_synth > /dev/null
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	python3 flow/synth_summary.py $(ORFS_REPORTS)/synth_stat.txt | tee $(BUILD)/logs/synth_summary.log

# Cell counts by module, from a second synthesis that keeps every module. The
# flow itself uses the flat netlist.
synth-modules: $(RTL_FILES) flow/config.mk $(CONSTRAINTS) | $(BUILD)/logs
	$(ORFS) FLOW_VARIANT=modules SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys 2>&1 \
	  | tee $(BUILD)/logs/synth_modules.log
	python3 flow/synth_summary.py $(ORFS_WORK)/reports/asap7/ulladulla/modules/synth_stat.txt \
	  | tee $(BUILD)/logs/synth_modules_summary.log

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(ORFS_VARS) flow/floorplan.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/macros.odb: $(BUILD)/floorplan.odb flow/macros.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/macros.tcl 2>&1 | tee $(BUILD)/logs/macros.log

$(BUILD)/pins.odb: $(BUILD)/macros.odb flow/pins.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/pins.tcl 2>&1 | tee $(BUILD)/logs/pins.log

$(BUILD)/pdn.odb: $(BUILD)/pins.odb flow/pdn.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

$(BUILD)/scan.odb: $(BUILD)/pdn.odb flow/scan_replace.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/logs/scan.log

$(BUILD)/global.odb: $(BUILD)/scan.odb flow/place.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

$(BUILD)/placed.odb: $(BUILD)/global.odb flow/spares.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(BUILD)/logs/spares.log

$(BUILD)/logs:
	mkdir -p $@

# CHECKS
CHECK = FLOW_VARS=$(ORFS_VARS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# CI checks the globally placed database, the rest the legalized one.
CHECKED_DB ?= $(BUILD)/placed.odb

check-floorplan: $(CHECKED_DB)
	CHECK_DB=$< $(CHECK) 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Each case damages a copy of the placed design. Either a flow check in the case
# itself or the floorplan check on its database must fail with the line the case
# expects. The cases run side by side.
CASES = $(basename $(notdir $(wildcard tests/cases/*.tcl)))

.PHONY: $(addprefix case-,$(CASES))
check-cases: $(addprefix case-,$(CASES))

$(addprefix case-,$(CASES)): case-%: $(CHECKED_DB)
	@mkdir -p $(BUILD)/cases
	@log=$(BUILD)/logs/case_$*.log; \
	output=$(BUILD)/cases/$*.odb; \
	expected=$$(sed -n 's/^# expect: //p' tests/cases/$*.tcl); \
	rm -f $$output; \
	if CASE_INPUT=$< CASE_OUTPUT=$$output $(OPENROAD) tests/cases/$*.tcl > $$log 2>&1; then \
	  if [ ! -f $$output ]; then echo "$*: the flow check passed a bad design"; exit 1; fi; \
	  if CHECK_DB=$$output $(CHECK) >> $$log 2>&1; then \
	    echo "$*: the floorplan check passed a bad floorplan"; exit 1; \
	  fi; \
	fi; \
	grep -qF -- "$$expected" $$log || { echo "$*: failed without '$$expected', see $$log"; exit 1; }; \
	echo "$*: rejected as expected ($$expected)"

ci-flow: $(CHECKED_DB)
	$(MAKE) --no-print-directory -j 4 check-floorplan check-cases

# Constraints and taps of the placed design, in every mode and corner.
early: $(CHECKED_DB)
	signoff run signoff/ulladulla.toml --early $< --out build/signoff/early

# MODEL, BENCH AND PROOF
SIGNOFF_CORES ?= 6
FORMAL_TASKS = cases recoding row placement levels compression extraction

.PHONY: model function function-faults checks-bench formal $(addprefix formal-,$(FORMAL_TASKS)) ci checks-placed

model:
	python3 -m unittest discover -s tests -p 'test_model.py'

# Bench, coverage and mutants on the RTL; the rest of sign-off needs the layout.
function:
	signoff run signoff/ulladulla.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/function

formal: $(addprefix formal-,$(FORMAL_TASKS))

$(addprefix formal-,$(FORMAL_TASKS)): formal-%:
	mkdir -p build/formal
	cd formal && sby -f --prefix ../build/formal/datapath datapath.sby $*

# The directed checks bench on the RTL by itself, for the planted fault in
# signoff/ulladulla.toml: sign-off's coverage and mutants run this bench too, but
# a run that fails there is an error, which its faults check does not count as a
# catch. Passes only on a last line BENCH PASS with no BENCH FAIL.
CHECKS_TB = $(BUILD)/checks_tb/bench
CHECKS_TB_LOG = $(BUILD)/logs/checks_bench.log

$(CHECKS_TB): $(RTL_FILES) tb/ulladulla_model.sv tests/ulladulla_checks_tb.sv tests/rtl_cells.v \
	  scripts/clock_gate_cells.v scripts/fakeram_model.v
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -I. \
	  --top-module ulladulla_checks_tb -Mdir $(@D) -o $(@F) $^ > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

checks-bench: $(CHECKS_TB)
	mkdir -p $(dir $(CHECKS_TB_LOG))
	$(CHECKS_TB) +test=fold_copy > $(CHECKS_TB_LOG) 2>&1; status=$$?; cat $(CHECKS_TB_LOG); \
	[ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(CHECKS_TB_LOG) && \
	[ "$$(grep -v '^- \|^SIGNOFF\|^$$' $(CHECKS_TB_LOG) | tail -1)" = "BENCH PASS" ]

# Sign-off's planted faults of release 1.0's configuration, none of which needs
# a layout. The check copies the project and build/, so CI runs it last, when
# no other part writes there.
function-faults:
	signoff run signoff/ulladulla.toml --only faults -j $(SIGNOFF_CORES) --out build/signoff/function_faults

# What CI runs: each part writes its own log, and the summary counts them.
CI_PARTS = model function reset-check-function grade-function formal global ci-flow early checks-placed \
	function-faults

# The own checks that need no routed layout run on their bad cases against the
# placed database; the rest need the final netlist (make checks).
checks-placed:
	$(MAKE) --no-print-directory scan-chains-bad four-state-bad vt-share-bad bus-plan-bad \
	  SCAN_DB=$(CHECKED_DB) BUS_DB=$(CHECKED_DB)

ci:
	mkdir -p build/ci
	status=0; \
	$(MAKE) --no-print-directory -k -j 4 $(addprefix ci-part-,$(CI_PARTS)) || status=1; \
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  if [ -f build/ci/$$part.pass ]; then passed=$$((passed + 1)); echo "PASS $$part"; \
	  else failed=$$((failed + 1)); echo "FAIL $$part (build/ci/$$part.log)"; tail -20 build/ci/$$part.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$status -eq 0 ]

ci-part-%:
	rm -f build/ci/$*.pass
	$(MAKE) --no-print-directory $* CHECKED_DB=$(BUILD)/global.odb > build/ci/$*.log 2>&1
	touch build/ci/$*.pass

# These need the placed database, so they wait for global placement.
ci-part-ci-flow ci-part-early ci-part-checks-placed: ci-part-global
ci-part-function-faults: $(addprefix ci-part-,$(filter-out function-faults,$(CI_PARTS)))

clean:
	rm -rf $(BUILD)

# LAYOUT PICTURE
# runs/layout.png is drawn from the final database by these two scripts.
PYTHON_EXE ?= /opt/eda/bin/python3
.PHONY: picture
picture: $(BUILD)/final.odb
	LAYOUT_DB=$< LAYOUT_TSV=$(BUILD)/layout.tsv openroad -no_init -no_splash -exit scripts/dump_layout.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/layout.tsv runs/layout.png --width 600

# SIGN-OFF
# Rebuilds every stage of release 1.0 up to the GDS and the hand-off views, runs
# its whole sign-off and the project's own checks, and then does the same for
# release 1.1, the reset check ECO on that layout (eco/reset_check.mk), and for
# the 1000 MHz grade (release 2.0, grade_1000/grade.mk). SIGNOFF_FLAGS passes
# --record or --release to all three. It takes hours, so the two layouts are
# built side by side in three steps, each a make of its own:
#   1. release 1.0 up to its clock tree, and the grade up to global placement;
#   2. release 1.0's detailed route and ECO, and the grade's spare cells (at
#      release 1.0's places from its clock tree on), scan chains and clock tree;
#   3. release 1.0's and 1.1's sign-off in turn, and the grade's route, ECO and
#      sign-off.
# The grade routes only once release 1.0's final database exists, and every
# detailed route or ECO takes the memory lock (HEAVY), so that two of them never
# run at once. Each stage runs at its own fixed thread count, so a stage gives
# the same database side by side as alone.
.PHONY: signoff signoff-releases
signoff:
	$(MAKE) --no-print-directory -j 2 $(BUILD)/cts.odb grade-stage-global
	$(MAKE) --no-print-directory -j 2 $(BUILD)/final.odb grade-front
	$(MAKE) --no-print-directory -j 2 signoff-releases grade-signoff

signoff-releases: final views
	signoff run signoff/ulladulla.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory reset-check-signoff

# LATER STAGES AND OWN CHECKS
-include flow/backend.mk scripts/checks.mk eco/reset_check.mk grade_1000/grade.mk
