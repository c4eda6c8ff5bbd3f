# The power grid's top layers in a stream of a database, by default the floorplan: exact V8 cuts and
# gaps at short edges on V8, M8 and M9 (scripts/grid_gaps.py). The sign-off's own checks measure
# the finished layouts' GDS the same way.

GRID_ODB ?= $(BUILD_DIR)/2_floorplan.odb
GRID_DIR ?= $(BUILD_DIR)/grid_gaps

.PHONY: check-grid

check-grid: $(GRID_ODB)
	@mkdir -p $(GRID_DIR)
	FLOORPLAN_ODB=$(GRID_ODB) FLOORPLAN_DEF=$(GRID_DIR)/grid.def $(OPENROAD) -no_init -exit \
	    scripts/floorplan_def.tcl > $(GRID_DIR)/def.log 2>&1 || { tail -20 $(GRID_DIR)/def.log; exit 1; }
	$(KLAYOUT) -zz -r $(STREAM_SCRIPT) -rd design=$(DESIGN) -rd def_file=$(GRID_DIR)/grid.def \
	    -rd gds_file=$(GRID_DIR)/grid.gds > $(GRID_DIR)/stream.log 2>&1 || { tail -20 $(GRID_DIR)/stream.log; exit 1; }
	python3 scripts/grid_gaps.py $(GRID_DIR)/grid.gds $(DESIGN)
