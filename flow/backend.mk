# BACK END
.PHONY: stitch cts route eco final gds views

stitch: $(BUILD)/stitched.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/final.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds
gds: $(BUILD)/final.gds

BACKEND_SCRIPTS = flow/backend.tcl $(STAGE_SCRIPTS)

$(BUILD)/stitched.odb: $(BUILD)/placed.odb flow/scan_stitch.tcl $(BACKEND_SCRIPTS)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/stitch.log

$(BUILD)/cts.odb: $(BUILD)/stitched.odb flow/cts.tcl $(BACKEND_SCRIPTS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

$(BUILD)/routed.odb: $(BUILD)/cts.odb flow/route.tcl $(BACKEND_SCRIPTS)
	$(HEAVY) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

$(BUILD)/routed.spef: $(BUILD)/routed.odb flow/extract.tcl $(STAGE_SCRIPTS)
	EXTRACT_STAGE=routed $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract_routed.log

$(BUILD)/final.odb: $(BUILD)/routed.odb $(BUILD)/routed.spef flow/eco.tcl $(BACKEND_SCRIPTS)
	FLOW_CORNERS="slow typical fast" $(HEAVY) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log

$(BUILD)/final.def: $(BUILD)/final.odb

# GDS
# KLayout finds the LEF files named in its technology file relative to the
# DEF, so the technology file is written beside the DEF. KLayout draws a path's
# extensions at its ends only, so wire ends that OpenROAD keeps as segments of
# their own are first split into paths of their own (scripts/def_paths.py).
$(BUILD)/final.gds: $(BUILD)/final.def scripts/def_paths.py
	export FLOW_HOME=$(FLOW_HOME) && . $(ORFS_VARS:.tcl=.sh) && \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$PLATFORM_DIR/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt \
	  --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	  --reference-dir $(BUILD) && \
	python3 scripts/def_paths.py $(BUILD)/final.def $(BUILD)/final_paths.def $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS && \
	klayout -zz -rd design_name=$$DESIGN_NAME -rd in_def=$(BUILD)/final_paths.def -rd in_files="$$GDS_FILES" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log

# HAND-OFF VIEWS
VIEWS ?= $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),ulladulla_$(corner).lib)
VIEW_FILES = $(addprefix $(VIEWS)/,ulladulla.gds ulladulla.lef ulladulla.v scan_chains.txt func.sdc shift.sdc \
	$(VIEW_MODELS) $(VIEW_MODELS:.lib=.spef))
VIEW_OPENROAD = VIEW_DIR=$(VIEWS) $(OPENROAD)

.PHONY: views views-commit pin-table read-views

views: $(VIEW_FILES)

$(VIEWS)/ulladulla.gds: $(BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

# The chain order as the scan stage wrote it and the ECO stage traced it again.
$(VIEWS)/scan_chains.txt: $(BUILD)/final.odb
	mkdir -p $(@D)
	cp $(BUILD)/scan_chains.txt $@

$(VIEWS)/ulladulla.lef $(VIEWS)/ulladulla.v &: $(BUILD)/final.odb flow/views.tcl | $(BUILD)/logs
	VIEW=abstract $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_abstract.log

# One session for each corner, which writes its model, its SPEF and the
# block's own figures at the ports.
$(VIEWS)/ulladulla_%.lib $(VIEWS)/ulladulla_%.spef $(VIEWS)/ulladulla_%.figures.txt: $(BUILD)/final.odb $(VIEWS)/model.sdc flow/views.tcl | $(BUILD)/logs
	VIEW=$* $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

$(BUILD)/final.spef: $(BUILD)/final.odb

$(VIEWS)/%.sdc: $(BUILD)/final.odb $(BUILD)/final.spef flow/views_sdc.tcl $(STAGE_SCRIPTS) | $(BUILD)/logs
	SIGNOFF_MODE=$* FLOW_CORNERS="$(VIEW_CORNERS)" $(VIEW_OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

# The models are written from the functional constraints without driving
# cells and loads (flow/views.tcl says why).
$(VIEWS)/model.sdc: $(VIEWS)/func.sdc
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

# The committed copies, which sign-off compares with the built ones.
views-commit: $(VIEWS)/ulladulla.lef $(addprefix $(VIEWS)/,$(VIEW_MODELS))
	mkdir -p views
	cp $^ views/

# INTEGRATION NOTES
pin-table: $(BUILD)/final.odb $(VIEWS)/ulladulla.lef $(VIEWS)/scan_chains.txt scripts/pin_table.tcl | $(BUILD)/logs
	PIN_DB=$(BUILD)/final.odb PIN_LEF=$(VIEWS)/ulladulla.lef PIN_CHAINS=$(VIEWS)/scan_chains.txt PIN_OUTPUT=doc/integration_pins.rst \
	  $(OPENROAD) scripts/pin_table.tcl 2>&1 | tee $(BUILD)/logs/pin_table.log

# The committed views in a stand-in top, as the chip reads them, held against
# the block's own figures from the corner sessions.
read-views: views/ulladulla.lef $(addprefix views/,$(VIEW_MODELS)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ulladulla_$(corner).figures.txt) scripts/read_views.tcl | $(BUILD)/logs
	READ_DIR=views READ_REPORTS=$(VIEWS) READ_TABLE=doc/integration_model.rst \
	  $(OPENROAD) scripts/read_views.tcl 2>&1 | tee $(BUILD)/logs/read_views.log
