# Scan stitch by placement, between global and detailed placement

.PHONY: scan_stitch

scan_stitch: $(BUILD_DIR)/3_2_scan.odb

$(STAMP_DIR)/scan_place.hash: $(BUILD_DIR)/3_1_gpl.odb FORCE
	@flow/lib/stamp.sh $@ $(BUILD_DIR)/3_1_gpl.odb $(BUILD_DIR)/synchronizers.txt $(PNR_DIR)/setup.tcl \
	    $(PNR_DIR)/scan.tcl flow/lib/stage.tcl $(OPENROAD_STEP)

$(BUILD_DIR)/3_2_scan.odb: $(STAMP_DIR)/scan_place.hash
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_step,3_2_scan,$(BUILD_DIR)/logs/3_2_scan.log,$(PNR_DIR)/scan.tcl)
