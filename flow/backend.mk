# BACK END
stitch: $(BUILD)/stitched.odb
cts: $(BUILD)/cts.odb

$(BUILD)/stitched.odb: $(BUILD)/placed.odb flow/scan_stitch.tcl flow/backend.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/stitch.log

$(BUILD)/cts.odb: $(BUILD)/stitched.odb flow/cts.tcl flow/backend.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log
