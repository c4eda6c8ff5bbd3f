# Release 1.1 layout ECO on release 1.0's routed database

# Release 1.0's routed database and synthesized netlist come from BUILD_DIR, where the same make
# run builds them; the patched netlist comes from make eco1-synth.
ECO1_BASE_ODB ?= $(BUILD_DIR)/5_3_eco.odb
ECO1_BASE_SYNTH ?= $(BUILD_DIR)/1_synth.v
ECO1_BASE_SYNCHRONIZERS ?= $(dir $(ECO1_BASE_SYNTH))synchronizers.txt
ECO1_SYNTH ?= build/eco1-synth/1_synth.v
ECO1_LAYOUT_DIR ?= $(BUILD_DIR)_eco1
ECO1_LAYOUT_STAMPS := $(ECO1_LAYOUT_DIR)/stamps
ECO1_LAYOUT_LOGS := $(ECO1_LAYOUT_DIR)/logs
ECO1_PATCH_SCRIPT := $(PNR_DIR)/eco1_patch.py
ECO1_APPLY_SCRIPT := $(PNR_DIR)/eco1_apply.tcl
# Release 1.1's constraints are the patched copy's (make eco1), copied into the ECO folder, where
# the flow's steps, which see only their own build folder, find them.
ECO1_CONSTRAINTS = $(ECO1_LAYOUT_DIR)/constraints
ECO1_FUNC_SDC = $(ECO1_CONSTRAINTS)/func.sdc
ECO1_SHIFT_SDC = $(ECO1_CONSTRAINTS)/shift.sdc
ECO1_ENV = BUILD_DIR=$(ECO1_LAYOUT_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(ECO1_SHIFT_SDC) THREADS=$(THREADS)
eco1_step = $(OPENROAD_STEP) $(ECO1_LAYOUT_DIR) $(1) $(ECO1_ENV) $(4) -- -no_init -exit -threads $(THREADS) -log $(2) $(3)

.PHONY: eco1-layout eco1-patch eco1-route eco1-timing eco1-paths

# The patched netlist at its usual place is made by make eco1-synth, whose own stamps decide
# whether it runs again.
ifeq ($(ECO1_SYNTH),build/eco1-synth/1_synth.v)
ECO1_SYNTH_MAKE := eco1-synth
endif

eco1-layout: $(ECO1_LAYOUT_DIR)/6_final.gds

eco1-patch: $(ECO1_LAYOUT_DIR)/eco1.patch

eco1-route: $(ECO1_LAYOUT_DIR)/5_route.odb

eco1-timing: $(ECO1_LAYOUT_DIR)/5_3_eco.odb

# Inputs copied into the ECO folder, so that every step reads its own files
$(ECO1_LAYOUT_STAMPS)/base.hash: $(ECO1_BASE_ODB) $(ECO1_BASE_SYNTH) FORCE
	@flow/lib/stamp.sh $@ $(ECO1_BASE_ODB) $(ECO1_BASE_SYNTH) $(ECO1_BASE_SYNCHRONIZERS)

$(ECO1_LAYOUT_DIR)/eco1_base.odb: $(ECO1_LAYOUT_STAMPS)/base.hash
	cp $(ECO1_BASE_ODB) $@
	cp $(ECO1_BASE_SYNTH) $(ECO1_LAYOUT_DIR)/base_synth.v
	cp $(ECO1_BASE_SYNCHRONIZERS) $(ECO1_LAYOUT_DIR)/synchronizers.txt

# Netlist patch
$(ECO1_LAYOUT_STAMPS)/patch.hash: $(ECO1_LAYOUT_DIR)/eco1_base.odb $(ECO1_SYNTH_MAKE) FORCE
	@flow/lib/stamp.sh $@ $(ECO1_LAYOUT_DIR)/base_synth.v $(ECO1_SYNTH) $(ECO1_PATCH_SCRIPT)

$(ECO1_LAYOUT_DIR)/eco1.patch: $(ECO1_LAYOUT_STAMPS)/patch.hash
	@mkdir -p $(ECO1_LAYOUT_LOGS)
	python3 $(ECO1_PATCH_SCRIPT) --old $(ECO1_LAYOUT_DIR)/base_synth.v --new $(ECO1_SYNTH) \
	    --platform $(FLOW_HOME)/platforms/asap7 --out $@.tmp > $(ECO1_LAYOUT_LOGS)/eco1_patch.log 2>&1 \
	    || { tail -20 $(ECO1_LAYOUT_LOGS)/eco1_patch.log; exit 1; }
	mv $@.tmp $@

# Patch, placement and routing
# An attempt that stops with DRT-1231 names the pins it could not reach, and the next attempt
# removes their nets' wires as well; three attempts at most. If they all stop, or the router leaves
# a marker, every signal net is routed again from new guides with the placement fixed.
$(ECO1_LAYOUT_STAMPS)/route.hash: $(ECO1_LAYOUT_DIR)/eco1.patch FORCE
	@flow/lib/stamp.sh $@ $(ECO1_LAYOUT_DIR)/eco1_base.odb $(ECO1_LAYOUT_DIR)/eco1.patch $(ECO1_LAYOUT_DIR)/synchronizers.txt \
	    $(PNR_DIR)/setup.tcl $(ECO1_APPLY_SCRIPT) $(FLOW_LIBRARY) THREADS=$(THREADS)

$(ECO1_LAYOUT_DIR)/5_route.odb: $(ECO1_LAYOUT_STAMPS)/route.hash
	@mkdir -p $(ECO1_LAYOUT_LOGS)
	rm -f $(ECO1_LAYOUT_DIR)/eco1_route.pins $(ECO1_LAYOUT_DIR)/5_3_eco1_route_*.odb $(ECO1_LAYOUT_DIR)/reports/5_3_eco1_route_*
	last=; \
	for attempt in 1 2 3; do \
	    status=0; \
	    $(call eco1_step,eco1_route,$(ECO1_LAYOUT_LOGS)/5_3_eco1_route_$$attempt.log,$(ECO1_APPLY_SCRIPT),ECO1_ROUTE=incremental ECO1_ATTEMPT=$$attempt) \
	        || status=$$?; \
	    echo "eco1: routing attempt $$attempt ended with status $$status"; \
	    if [ $$status = 0 ]; then \
	        grep -q 'violation type' $(ECO1_LAYOUT_DIR)/reports/5_3_eco1_route_$$attempt.drc.rpt || last=$$attempt; \
	        break; \
	    fi; \
	    [ $$status = 3 ] || exit 1; \
	    pins=$$(sed -n 's/.*ERROR DRT-1231. Pin \([^ ]*\) does not have access point.*/\1/p' \
	        $(ECO1_LAYOUT_LOGS)/5_3_eco1_route_$$attempt.log); \
	    [ -n "$$pins" ] || { echo "eco1: attempt $$attempt stopped on another error"; exit 1; }; \
	    echo "eco1: DRT-1231 at $$pins"; \
	    echo "$$pins" >> $(ECO1_LAYOUT_DIR)/eco1_route.pins; \
	done; \
	if [ -z "$$last" ]; then \
	    echo "eco1: incremental routing failed, every signal net is routed again"; \
	    $(call eco1_step,eco1_route,$(ECO1_LAYOUT_LOGS)/5_3_eco1_route_4.log,$(ECO1_APPLY_SCRIPT),ECO1_ROUTE=full ECO1_ATTEMPT=4) \
	        || exit 1; \
	    last=4; \
	fi; \
	$(call eco1_step,eco1_route_end,$(ECO1_LAYOUT_LOGS)/5_route.log,$(ECO1_APPLY_SCRIPT),ECO1_ROUTE=end ECO1_LAST=$$last)

# Timing ECO on the routed database by release 1.0's script (eco.tcl) in the ECO folder, with
# release 1.1's constraints: cells on paths that miss setup at SS move to a faster threshold flavor,
# and cells on paths that miss hold to a slower one, with footprint, pins and wires unchanged. In
# eco1_trial_06 the derived SRAM derates left 14 setup misses at SS, down to -26.5 ps, on paths into
# and out of the feature banks, whose 1.0 cells the ECO may not move.
# Release 1.0.1's timing library (flow/lib/timing.tcl, which its stages hash, so it stays as it is)
# frees scan_en and test_mode in the shift constraints that its steps read, by removing both lines
# of case analysis, and stops where one is missing. Release 1.1's shift SDC leaves scan_en free
# already, so the copy that this step reads gets the scan_en line back for the library to remove:
# the step then times shift mode with scan_en free, as release 1.1's SDC does, and test_mode free,
# as every step of the flow does.
ECO1_TIMING_SHIFT_SDC = $(ECO1_CONSTRAINTS)/timing_shift.sdc

$(ECO1_TIMING_SHIFT_SDC): $(ECO1_SHIFT_SDC)
	{ echo '# Generated by flow/eco1_layout.mk from shift.sdc for the timing ECO step only'; cat $<; \
	    echo 'set_case_analysis 1 [get_ports scan_en]'; } > $@

$(ECO1_LAYOUT_STAMPS)/eco.hash: $(ECO1_LAYOUT_DIR)/5_route.odb $(ECO1_FUNC_SDC) $(ECO1_TIMING_SHIFT_SDC) FORCE
	@flow/lib/stamp.sh $@ $(ECO1_LAYOUT_DIR)/5_route.odb $(ECO1_FUNC_SDC) $(ECO1_TIMING_SHIFT_SDC) $(PNR_DIR)/setup.tcl \
	    $(PNR_DIR)/eco.tcl $(ROUTE_LIBRARY) THREADS=$(THREADS)

$(ECO1_LAYOUT_DIR)/5_3_eco.odb: $(ECO1_LAYOUT_STAMPS)/eco.hash
	@mkdir -p $(ECO1_LAYOUT_LOGS)
	$(call eco1_step,5_3_eco,$(ECO1_LAYOUT_LOGS)/5_3_eco.log,$(PNR_DIR)/eco.tcl,SHIFT_SDC=$(ECO1_TIMING_SHIFT_SDC))
	$(call eco1_step,5_3_eco_apply,$(ECO1_LAYOUT_LOGS)/5_3_eco_apply.log,$(PNR_DIR)/eco.tcl,ECO_APPLY=1)

# Fill, final checks and views by release 1.0's finishing script, in the ECO folder
$(ECO1_CONSTRAINTS)/%.sdc: $(ECO1_DIR)/patches.txt
	@mkdir -p $(@D)
	cp $(ECO1_DIR)/constraints/$*.sdc $@

$(ECO1_LAYOUT_STAMPS)/finish.hash: $(ECO1_LAYOUT_DIR)/5_3_eco.odb $(ECO1_FUNC_SDC) $(ECO1_SHIFT_SDC) FORCE
	@flow/lib/stamp.sh $@ $(ECO1_LAYOUT_DIR)/5_3_eco.odb $(ECO1_FUNC_SDC) $(PNR_DIR)/setup.tcl \
	    $(PNR_DIR)/finish.tcl $(ROUTE_LIBRARY)

$(ECO1_LAYOUT_DIR)/6_final.odb: $(ECO1_LAYOUT_STAMPS)/finish.hash
	@mkdir -p $(ECO1_LAYOUT_LOGS)
	$(call eco1_step,eco1_final,$(ECO1_LAYOUT_LOGS)/6_final.log,$(PNR_DIR)/finish.tcl)

$(ECO1_LAYOUT_DIR)/6_final.def: $(ECO1_LAYOUT_DIR)/6_final.odb

$(ECO1_LAYOUT_STAMPS)/gds.hash: $(ECO1_LAYOUT_DIR)/6_final.def FORCE
	@flow/lib/stamp.sh $@ $(ECO1_LAYOUT_DIR)/6_final.def $(STREAM_SCRIPT)

$(ECO1_LAYOUT_DIR)/6_final.gds: $(ECO1_LAYOUT_STAMPS)/gds.hash
	@mkdir -p $(ECO1_LAYOUT_LOGS)
	$(KLAYOUT) -zz -r $(STREAM_SCRIPT) -rd design=$(DESIGN) \
	    -rd def_file=$(ECO1_LAYOUT_DIR)/6_final.def -rd gds_file=$@ \
	    > $(ECO1_LAYOUT_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(ECO1_LAYOUT_LOGS)/6_final_gds.log; exit 1; }

# Worst setup and hold of the ECO's new paths per mode and corner beside the block's worst, for the
# run records (scripts/eco1_paths.sh writes $(ECO1_LAYOUT_DIR)/eco1_paths/table.txt). It names no
# prerequisite, so that it never rebuilds the layout that it reads; it fails when a file is missing.
eco1-paths:
	THREADS=$(THREADS) CONSTRAINTS_DIR=$(ECO1_CONSTRAINTS) scripts/eco1_paths.sh $(ECO1_LAYOUT_DIR)
