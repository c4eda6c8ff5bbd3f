# Floorplan and placement stages

PNR_DIR := flow/$(DESIGN)
STAMP_DIR := $(BUILD_DIR)/stamps
NETLIST ?= $(BUILD_DIR)/1_scan.v
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
CHECK_ODB ?= $(BUILD_DIR)/3_1_gpl.odb
# OpenROAD runs with address randomization off. At one thread, route_07's clock tree differed
# from route_06's on an equal placement; where objects lie in memory can decide the order in which
# a step visits them, and with randomization on that changes from run to run. Reports use
# OPENROAD; every step that makes a database or a view runs through flow/lib/openroad.sh, which
# also fixes the environment, the paths and the stack limit that the step sees (runs/determinism.rst):
#   $(call openroad_step,STEP,LOG,SCRIPT[,VAR=VALUE ...])
OPENROAD ?= setarch $(shell uname -m) -R openroad
OPENROAD_STEP := flow/lib/openroad.sh
KLAYOUT ?= klayout
FLOW_LIBRARY := flow/lib/platform.tcl flow/lib/stage.tcl $(OPENROAD_STEP)
PNR_ENV = BUILD_DIR=$(BUILD_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS)
openroad_step = $(OPENROAD_STEP) $(BUILD_DIR) $(1) $(PNR_ENV) $(4) -- -no_init -exit -threads $(THREADS) -log $(2) $(3)

.PHONY: floorplan global_place place check-floorplan FORCE

floorplan: $(BUILD_DIR)/2_floorplan.odb

global_place: $(BUILD_DIR)/3_1_gpl.odb

place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/reports/place.png

# Each stage reruns when the content of its inputs changes.
$(STAMP_DIR)/floorplan.hash: $(NETLIST) FORCE
	@flow/lib/stamp.sh $@ $(NETLIST) $(PNR_DIR)/setup.tcl $(PNR_DIR)/floorplan.tcl \
	    $(PNR_DIR)/pdn.tcl $(FLOW_LIBRARY) THREADS=$(THREADS)

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.hash
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_step,2_floorplan,$(BUILD_DIR)/logs/2_floorplan.log,$(PNR_DIR)/floorplan.tcl)

$(STAMP_DIR)/global_place.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	@flow/lib/stamp.sh $@ $(BUILD_DIR)/2_floorplan.odb $(FUNC_SDC) $(PNR_DIR)/setup.tcl \
	    $(PNR_DIR)/global_place.tcl $(FLOW_LIBRARY) THREADS=$(THREADS)

$(BUILD_DIR)/3_1_gpl.odb: $(STAMP_DIR)/global_place.hash
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_step,3_1_gpl,$(BUILD_DIR)/logs/3_1_gpl.log,$(PNR_DIR)/global_place.tcl)

$(STAMP_DIR)/place.hash: $(BUILD_DIR)/3_2_scan.odb FORCE
	@flow/lib/stamp.sh $@ $(BUILD_DIR)/3_2_scan.odb $(FUNC_SDC) $(PNR_DIR)/setup.tcl \
	    $(PNR_DIR)/place.tcl $(FLOW_LIBRARY) THREADS=$(THREADS)

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.hash
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_step,3_place,$(BUILD_DIR)/logs/3_place.log,$(PNR_DIR)/place.tcl)

$(BUILD_DIR)/reports/place.png: $(BUILD_DIR)/3_place.odb flow/lib/layout_image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/lib/layout_image.py \
	    -rd def_file=$(BUILD_DIR)/3_place.def -rd image=$@

# Floorplan targets on the global placement, or on another database given as CHECK_ODB
check-floorplan: $(CHECK_ODB)
	BUILD_DIR=$(BUILD_DIR) PLACED_ODB=$(CHECK_ODB) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	    scripts/check_floorplan.tcl

FORCE:
