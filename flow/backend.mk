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

# The detailed router takes 12 threads, in the ECO too.
$(BUILD)/routed.odb $(BUILD)/final.odb: NUM_CORES = 12
$(BUILD)/routed.odb: $(BUILD)/cts.odb flow/route.tcl $(BACKEND_SCRIPTS)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

$(BUILD)/routed.spef: $(BUILD)/routed.odb flow/extract.tcl $(STAGE_SCRIPTS)
	EXTRACT_STAGE=routed $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract_routed.log

$(BUILD)/final.odb: $(BUILD)/routed.odb $(BUILD)/routed.spef flow/eco.tcl $(BACKEND_SCRIPTS)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log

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
VIEWS = $(BUILD)/views
VIEW_FILES = $(VIEWS)/ulladulla_slow.lib $(VIEWS)/ulladulla_fast.lib $(VIEWS)/func.sdc $(VIEWS)/shift.sdc

views: $(VIEW_FILES)

$(VIEWS)/ulladulla_slow.lib: $(BUILD)/final.odb flow/views.tcl
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_slow.log

$(VIEWS)/ulladulla_fast.lib: $(BUILD)/final.odb flow/views.tcl
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_fast.log

$(VIEWS)/%.sdc: $(BUILD)/final.odb flow/views_sdc.tcl $(STAGE_SCRIPTS)
	SIGNOFF_MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log
