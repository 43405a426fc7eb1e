# RELEASE 1.1: THE RESET CHECK ECO
# A metal-only change on release 1.0's final database (build/flow/final.odb),
# which it reads and never writes. Everything it builds lies under
# build/reset_check; eco/reset_check.tcl says what the edit is.
#
#   make reset-check           the ECO alone, from the release database: patched
#                              sources, their synthesis, the edit, its proof, the
#                              routed layout, its SPEF and GDS
#   make reset-check-views     the ECO's hand-off views
#   make reset-check-signoff   the ECO's whole sign-off and the project's checks
#                              on its layout (make signoff runs it after 1.0's)

RC = build/reset_check
RC_SOURCES = $(RC)/src
RC_RTL = $(addprefix $(RC_SOURCES)/,$(RTL_FILES))
RC_CONFIG = signoff/ulladulla_reset_check.toml
RC_OPENROAD = FLOW_BUILD=$(RC) FLOW_VARS=$(ORFS_VARS) RELEASE_DB=$(BUILD)/final.odb \
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit
RC_ORFS_WORK = $(abspath $(RC))/orfs
RC_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(RC_ORFS_WORK) NUM_CORES=$(NUM_CORES) RTL_FILES="$(RC_RTL)"

.PHONY: reset-check reset-check-sources reset-check-synth reset-check-edit reset-check-proof \
	reset-check-views reset-check-views-commit reset-check-signoff reset-check-checks reset-check-function \
	reset-check-picture reset-check-bad reset-check-pin-table reset-check-read-views

reset-check: $(RC)/final.odb $(RC)/final.spef $(RC)/final.gds
reset-check-sources: $(RC_SOURCES)/applied
reset-check-synth: $(RC)/synth.v
reset-check-edit: $(RC)/edited.odb
reset-check-proof: $(RC)/proof.pass

# PATCHED SOURCES
# Copies of rtl/ and tb/ with the two patches applied; the released files stay
# as they are.
$(RC_SOURCES)/applied: $(RTL_FILES) $(wildcard tb/*.sv) eco/rtl.patch eco/tb.patch
	rm -rf $(RC_SOURCES)
	mkdir -p $(RC_SOURCES)
	cp -r rtl tb $(RC_SOURCES)/
	patch --no-backup-if-mismatch -p1 -d $(RC_SOURCES) < eco/rtl.patch
	patch --no-backup-if-mismatch -p1 -d $(RC_SOURCES) < eco/tb.patch
	touch $@

# The patched RTL, synthesised with the release's settings, is the reference
# netlist for equivalence (files.synth of the ECO's configuration).
$(RC)/synth.v: $(RC_SOURCES)/applied flow/config.mk $(CONSTRAINTS)
	mkdir -p $(RC)/logs
	$(RC_ORFS) clean_synth > /dev/null
	$(RC_ORFS) $(RC_ORFS_WORK)/results/asap7/ulladulla/base/1_2_yosys.v 2>&1 | tee $(RC)/logs/synth.log
	cp $(RC_ORFS_WORK)/results/asap7/ulladulla/base/1_2_yosys.v $@

# THE EDIT AND ITS PROOF
# The edited database is unrouted; sign-off's equivalence check proves it
# against the patched RTL's netlist before any routing.
$(RC)/edited.odb $(RC)/edited.v $(RC)/touched_nets.txt &: $(BUILD)/final.odb eco/reset_check.tcl $(STAGE_SCRIPTS)
	mkdir -p $(RC)/logs
	RESET_CHECK_STEP=edit $(RC_OPENROAD) eco/reset_check.tcl 2>&1 | tee $(RC)/logs/edit.log

$(RC)/proof.pass: $(RC)/edited.odb $(RC)/synth.v $(RC_CONFIG)
	rm -f $@
	signoff run $(RC_CONFIG) --only equiv -D layout=$(RC)/edited.odb --out build/signoff/reset_check_proof \
	  2>&1 | tee $(RC)/logs/proof.log
	python3 -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["equiv"]["status"]; \
	  print("equivalence of the edited netlist:", status); sys.exit(status != "pass")' \
	  build/signoff/reset_check_proof/report.json
	touch $@

# ROUTE, EXTRACTION AND GDS
$(RC)/final.odb $(RC)/final.def $(RC)/final.v $(RC)/rerouted_nets.txt &: $(RC)/proof.pass $(RC)/edited.v $(BUILD)/final.odb eco/reset_check.tcl $(STAGE_SCRIPTS)
	RESET_CHECK_STEP=route $(HEAVY) $(RC_OPENROAD) eco/reset_check.tcl 2>&1 | tee $(RC)/logs/route.log

$(RC)/final.spef: $(RC)/final.odb flow/extract.tcl $(STAGE_SCRIPTS)
	EXTRACT_STAGE=final FLOW_BUILD=$(RC) FLOW_VARS=$(ORFS_VARS) openroad -threads $(NUM_CORES) -no_init -no_splash -exit \
	  flow/extract.tcl 2>&1 | tee $(RC)/logs/extract.log

# As the release's GDS rule (flow/backend.mk), from the ECO's DEF.
$(RC)/final.gds: $(RC)/final.def scripts/def_paths.py
	export FLOW_HOME=$(FLOW_HOME) && . $(ORFS_VARS:.tcl=.sh) && \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$PLATFORM_DIR/KLayout/asap7.lyt \
	  --output $(RC)/klayout.lyt \
	  --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	  --reference-dir $(RC) && \
	python3 scripts/def_paths.py $(RC)/final.def $(RC)/final_paths.def $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS && \
	klayout -zz -rd design_name=$$DESIGN_NAME -rd in_def=$(RC)/final_paths.def -rd in_files="$$GDS_FILES" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(RC)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RC)/logs/gds.log

# HAND-OFF VIEWS
# The release's view scripts, on the ECO's database, into build/reset_check/views.
RC_VIEWS = $(RC)/views
RC_VIEW_FILES = $(addprefix $(RC_VIEWS)/,ulladulla.gds ulladulla.lef ulladulla.v scan_chains.txt func.sdc shift.sdc \
	$(VIEW_MODELS) $(VIEW_MODELS:.lib=.spef))
RC_VIEW_OPENROAD = VIEW_DIR=$(RC_VIEWS) FLOW_BUILD=$(RC) FLOW_VARS=$(ORFS_VARS) \
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit
RC_HEADER = sed -i '1s/make views/make reset-check-views/'

reset-check-views: $(RC_VIEW_FILES)

$(RC_VIEWS)/ulladulla.gds: $(RC)/final.gds
	mkdir -p $(@D)
	cp $< $@

# No cell moved, so the chains are release 1.0's.
$(RC_VIEWS)/scan_chains.txt: $(BUILD)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

$(RC_VIEWS)/ulladulla.lef $(RC_VIEWS)/ulladulla.v &: $(RC)/final.odb flow/views.tcl
	VIEW=abstract $(RC_VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(RC)/logs/views_abstract.log
	$(RC_HEADER) $(RC_VIEWS)/ulladulla.lef

$(RC_VIEWS)/ulladulla_%.lib $(RC_VIEWS)/ulladulla_%.spef $(RC_VIEWS)/ulladulla_%.figures.txt &: $(RC)/final.odb $(RC_VIEWS)/model.sdc flow/views.tcl
	VIEW=$* $(RC_VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(RC)/logs/views_$*.log
	$(RC_HEADER) $(RC_VIEWS)/ulladulla_$*.lib

$(RC_VIEWS)/%.sdc: $(RC)/final.odb $(RC)/final.spef flow/views_sdc.tcl $(STAGE_SCRIPTS)
	SIGNOFF_MODE=$* FLOW_CORNERS="$(VIEW_CORNERS)" $(RC_VIEW_OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(RC)/logs/views_$*.log

$(RC_VIEWS)/model.sdc: $(RC_VIEWS)/func.sdc
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

reset-check-views-commit: $(RC_VIEWS)/ulladulla.lef $(addprefix $(RC_VIEWS)/,$(VIEW_MODELS))
	mkdir -p views/reset_check
	cp $^ views/reset_check/

# SIGN-OFF AND CHECKS
# The project's own checks read the ECO's layout with the release's chain
# order, since no cell moved; the bus plan is written beside the layout.
reset-check-signoff: reset-check reset-check-views
	signoff run $(RC_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory reset-check-checks

reset-check-checks: $(RC)/final.odb $(RC)/final.spef
	$(MAKE) --no-print-directory -f scripts/checks.mk checks BUILD=$(RC) ORFS_VARS=$(ORFS_VARS) \
	  SCAN_CHAINS=$(BUILD)/scan_chains.txt BUS_OUTPUT=$(RC)/bus_plan.rst
	$(MAKE) --no-print-directory reset-check-bad

# The ECO's lock, design and bench checks on the patched copy, for CI.
reset-check-function: $(RC_SOURCES)/applied
	signoff run $(RC_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/reset_check_function

# PICTURES
# runs/reset_check.png shows the rerouted nets in red on the whole layout, and
# runs/reset_check_zoom.png frames them.
reset-check-picture: $(RC)/final.odb $(RC)/touched_nets.txt
	LAYOUT_DB=$(RC)/final.odb LAYOUT_TSV=$(RC)/layout.tsv LAYOUT_NETS=$(RC)/touched_nets.txt \
	  openroad -no_init -no_splash -exit scripts/dump_layout.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(RC)/layout.tsv runs/reset_check.png --width 600
	$(PYTHON_EXE) scripts/layout_picture.py $(RC)/layout.tsv runs/reset_check_zoom.png --width 600 --zoom

# BAD CASES
# Each case damages a copy of the release database. The first two must stop
# the edit step, the last (the wrong edit) must fail the proof.
RC_CASES = $(basename $(notdir $(wildcard eco/cases/*.tcl)))

reset-check-bad: $(addprefix reset-check-case-,$(RC_CASES))

reset-check-case-%: $(BUILD)/final.odb eco/reset_check.tcl
	@mkdir -p $(RC)/cases $(RC)/logs
	@log=$(RC)/logs/case_$*.log; \
	damaged=$(RC)/cases/$*.odb; \
	expected=$$(sed -n 's/^# expect: //p' eco/cases/$*.tcl); \
	CASE_INPUT=$(BUILD)/final.odb CASE_OUTPUT=$$damaged $(RC_OPENROAD) eco/cases/$*.tcl > $$log 2>&1 || exit 1; \
	if [ "$$expected" = equiv ]; then \
	  signoff run $(RC_CONFIG) --only equiv -D layout=$$damaged --out build/signoff/reset_check_case_$* >> $$log 2>&1; \
	  python3 -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["equiv"]["status"]; \
	    print("equivalence of the damaged netlist:", status); sys.exit(status == "fail")' \
	    build/signoff/reset_check_case_$*/report.json >> $$log 2>&1 \
	    && { echo "$*: the proof passed a wrong edit, see $$log"; exit 1; }; \
	elif RESET_CHECK_STEP=edit FLOW_BUILD=$(RC)/cases FLOW_VARS=$(ORFS_VARS) RELEASE_DB=$$damaged \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit eco/reset_check.tcl >> $$log 2>&1; then \
	  echo "$*: the edit step passed a bad database, see $$log"; exit 1; \
	else \
	  grep -qF -- "$$expected" $$log || { echo "$*: failed without '$$expected', see $$log"; exit 1; }; \
	fi; \
	echo "$*: rejected as expected ($$expected)"

# INTEGRATION NOTES
# The integration notes describe release 1.1, so their generated tables come
# from its layout and views (make pin-table and make read-views write release
# 1.0's).
reset-check-pin-table: $(RC)/final.odb $(RC_VIEWS)/ulladulla.lef $(RC_VIEWS)/scan_chains.txt scripts/pin_table.tcl
	PIN_DB=$(RC)/final.odb PIN_LEF=$(RC_VIEWS)/ulladulla.lef PIN_CHAINS=$(RC_VIEWS)/scan_chains.txt \
	  PIN_OUTPUT=doc/integration_pins.rst FLOW_BUILD=$(RC) FLOW_VARS=$(ORFS_VARS) \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit scripts/pin_table.tcl 2>&1 | tee $(RC)/logs/pin_table.log
	sed -i '1s/make pin-table from the final database/make reset-check-pin-table from the release 1.1 database/' doc/integration_pins.rst

reset-check-read-views: views/reset_check/ulladulla.lef $(addprefix views/reset_check/,$(VIEW_MODELS)) \
	$(foreach corner,$(VIEW_CORNERS),$(RC_VIEWS)/ulladulla_$(corner).figures.txt) scripts/read_views.tcl
	READ_DIR=views/reset_check READ_REPORTS=$(RC_VIEWS) READ_TABLE=doc/integration_model.rst \
	  FLOW_BUILD=$(RC) FLOW_VARS=$(ORFS_VARS) \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit scripts/read_views.tcl 2>&1 | tee $(RC)/logs/read_views.log
	sed -i '1s/make read-views from the committed LEF/make reset-check-read-views from the committed release 1.1 LEF/' doc/integration_model.rst
