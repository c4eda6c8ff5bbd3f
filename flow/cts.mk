# Clock tree stage

CLOCK_LIBRARY := $(FLOW_LIBRARY) flow/lib/clock_tree.tcl flow/lib/timing.tcl

.PHONY: cts clock-report

cts: $(BUILD_DIR)/4_cts.odb

$(STAMP_DIR)/cts.hash: $(BUILD_DIR)/3_place.odb FORCE
	@flow/lib/stamp.sh $@ $(BUILD_DIR)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(PNR_DIR)/setup.tcl \
	    $(PNR_DIR)/clock.tcl $(PNR_DIR)/clock_hold.tcl $(CLOCK_LIBRARY) THREADS=$(THREADS)

# The tree and setup repair, then hold repair in a session whose scenes each have a mode
$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.hash
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_step,4_cts,$(BUILD_DIR)/logs/4_cts.log,$(PNR_DIR)/clock.tcl)
	$(call openroad_step,4_cts_hold,$(BUILD_DIR)/logs/4_cts_hold.log,$(PNR_DIR)/clock_hold.tcl)

# Insertion delay, skew by group, port register spread and SRAM advance of the built tree, or of
# another database given as CLOCK_ODB
CLOCK_ODB ?= $(BUILD_DIR)/4_cts.odb

clock-report: $(CLOCK_ODB)
	BUILD_DIR=$(BUILD_DIR) CLOCK_ODB=$(CLOCK_ODB) THREADS=$(THREADS) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	    scripts/clock_report.tcl
