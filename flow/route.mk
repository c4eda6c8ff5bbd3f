# Routing, finishing and GDS stages

STREAM_SCRIPT := flow/lib/stream_gds.py
ROUTE_LIBRARY := $(FLOW_LIBRARY) flow/lib/timing.tcl

.PHONY: global_route route eco finish gds

global_route: $(BUILD_DIR)/5_1_grt.odb

route: $(BUILD_DIR)/5_route.odb

eco: $(BUILD_DIR)/5_3_eco.odb

finish: $(BUILD_DIR)/6_final.odb

gds: $(BUILD_DIR)/6_final.gds

# Each stage reruns when the content of its inputs changes.
$(STAMP_DIR)/global_route.hash: $(BUILD_DIR)/4_cts.odb FORCE
	@flow/lib/stamp.sh $@ $(BUILD_DIR)/4_cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(PNR_DIR)/setup.tcl \
	    $(PNR_DIR)/grt.tcl $(ROUTE_LIBRARY) THREADS=$(THREADS)

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/global_route.hash
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_step,5_1_grt,$(BUILD_DIR)/logs/5_1_grt.log,$(PNR_DIR)/grt.tcl)

$(STAMP_DIR)/route.hash: $(BUILD_DIR)/5_1_grt.odb FORCE
	@flow/lib/stamp.sh $@ $(BUILD_DIR)/5_1_grt.odb $(PNR_DIR)/setup.tcl \
	    $(PNR_DIR)/route.tcl $(FLOW_LIBRARY) THREADS=$(THREADS)

# Detailed routing
$(BUILD_DIR)/5_2_route.odb: $(STAMP_DIR)/route.hash
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_step,5_2_route,$(BUILD_DIR)/logs/5_2_route.log,$(PNR_DIR)/route.tcl)

$(STAMP_DIR)/route_repair.hash: $(BUILD_DIR)/5_2_route.odb FORCE
	@flow/lib/stamp.sh $@ $(BUILD_DIR)/5_1_grt.odb $(BUILD_DIR)/5_2_route.odb \
	    $(BUILD_DIR)/reports/5_2_route.drc.rpt $(PNR_DIR)/setup.tcl $(PNR_DIR)/route_repair.tcl \
	    $(FLOW_LIBRARY) THREADS=$(THREADS)

# While the router leaves a marker, a round moves the cells at the markers and routes the block
# again from its guides, at most three times; the last step checks and writes the stage's database.
$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/route_repair.hash
	@mkdir -p $(BUILD_DIR)/logs
	rm -f $(BUILD_DIR)/5_route.moves $(BUILD_DIR)/5_route_[123].odb $(BUILD_DIR)/reports/5_route_[123].drc.rpt
	last=0; \
	for round in 1 2 3; do \
	    if [ $$last = 0 ]; then report=$(BUILD_DIR)/reports/5_2_route.drc.rpt; \
	    else report=$(BUILD_DIR)/reports/5_route_$$last.drc.rpt; fi; \
	    grep -q 'violation type' $$report || break; \
	    $(call openroad_step,5_route_$$round,$(BUILD_DIR)/logs/5_route_$$round.log,$(PNR_DIR)/route_repair.tcl,ROUTE_ROUND=$$round) \
	        || exit 1; \
	    last=$$round; \
	done; \
	$(call openroad_step,5_route,$(BUILD_DIR)/logs/5_route.log,$(PNR_DIR)/route_repair.tcl,ROUTE_ROUND=end ROUTE_LAST=$$last)

$(STAMP_DIR)/eco.hash: $(BUILD_DIR)/5_route.odb FORCE
	@flow/lib/stamp.sh $@ $(BUILD_DIR)/5_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(PNR_DIR)/setup.tcl \
	    $(PNR_DIR)/eco.tcl $(ROUTE_LIBRARY) THREADS=$(THREADS)

$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.hash
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_step,5_3_eco,$(BUILD_DIR)/logs/5_3_eco.log,$(PNR_DIR)/eco.tcl)
	$(call openroad_step,5_3_eco_apply,$(BUILD_DIR)/logs/5_3_eco_apply.log,$(PNR_DIR)/eco.tcl,ECO_APPLY=1)

$(STAMP_DIR)/finish.hash: $(BUILD_DIR)/5_3_eco.odb FORCE
	@flow/lib/stamp.sh $@ $(BUILD_DIR)/5_3_eco.odb $(FUNC_SDC) $(PNR_DIR)/setup.tcl \
	    $(PNR_DIR)/finish.tcl $(ROUTE_LIBRARY)

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/finish.hash
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_step,6_final,$(BUILD_DIR)/logs/6_final.log,$(PNR_DIR)/finish.tcl)

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.odb

$(STAMP_DIR)/gds.hash: $(BUILD_DIR)/6_final.def FORCE
	@flow/lib/stamp.sh $@ $(BUILD_DIR)/6_final.def $(STREAM_SCRIPT)

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.hash
	@mkdir -p $(BUILD_DIR)/logs
	$(KLAYOUT) -zz -r $(STREAM_SCRIPT) -rd design=$(DESIGN) \
	    -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$@ \
	    > $(BUILD_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_final_gds.log; exit 1; }
