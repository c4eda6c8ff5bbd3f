# Sign-off of the whole block: every stage to GDS, the hand-off views, the sign-off command and the
# project's own checks, for release 1.0 and for release 1.1, the ECO on 1.0's routed database

SIGNOFF_OUT ?= build/signoff/terek_dce
ECO1_SIGNOFF_OUT ?= build/signoff/terek_dce_eco1
SIGNOFF_FLAGS ?=
ECO1_BRANCH_LOG := build/eco1_branch.log

.PHONY: signoff signoff-eco1 eco1-views eco1-handoff-views

# Release 1.0 to its routed database first. From there the ECO branch (patched synthesis, the ECO
# on 1.0's 5_3_eco.odb, its finishing and its views) runs beside release 1.0's finishing and views,
# since the two share only that database. The sign-off runs follow one after the other, 1.0's and
# then 1.1's: in the trials one reached 23 GB in its checks, and the machine 38 GB of its 48 with
# an ECO layout beside it (runs/eco1_trial_03.rst, runs/eco1_trial_04.rst). The
# views of the three corners are written side by side, each in a session of its own. Both releases
# are judged even where one fails.
signoff: eco
	@mkdir -p $(dir $(ECO1_BRANCH_LOG))
	@echo "signoff: release 1.1 ECO branch in the background, log in $(ECO1_BRANCH_LOG)"
	@started=$$(date +%s); \
	{ $(MAKE) --no-print-directory eco1-views THREADS=$(THREADS); } > $(ECO1_BRANCH_LOG) 2>&1 & eco1_pid=$$!; \
	status=0; \
	echo "signoff: release 1.0 to GDS and views"; \
	if $(MAKE) --no-print-directory gds THREADS=$(THREADS) && \
	    scripts/toolchain.sh $(BUILD_DIR)/toolchain.txt && \
	    $(MAKE) --no-print-directory -j3 views THREADS=$(THREADS); then \
	    release10=built; \
	else \
	    echo "signoff: release 1.0 FAILED before its sign-off"; \
	    release10=failed; \
	    status=1; \
	fi; \
	if wait $$eco1_pid; then \
	    echo "signoff: release 1.1 ECO branch done after $$(( $$(date +%s) - started )) s"; \
	    release11=built; \
	else \
	    echo "signoff: release 1.1 ECO branch FAILED; last lines of $(ECO1_BRANCH_LOG):"; \
	    tail -30 $(ECO1_BRANCH_LOG); \
	    release11=failed; \
	    status=1; \
	fi; \
	if [ $$release10 = built ]; then \
	    echo "signoff: release 1.0 (signoff/terek_dce.toml)"; \
	    BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	        scripts/signoff_all.sh || status=1; \
	    echo "signoff: release 1.0 judged after $$(( $$(date +%s) - started )) s"; \
	fi; \
	if [ $$release11 = built ]; then \
	    echo "signoff: release 1.1 (signoff/terek_dce_eco1.toml)"; \
	    $(MAKE) --no-print-directory signoff-eco1 THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	    echo "signoff: release 1.1 judged after $$(( $$(date +%s) - started )) s"; \
	fi; \
	exit $$status

# Release 1.1's layout and views
eco1-views: eco1-layout
	$(MAKE) -j3 views VIEWS_BUILD=$(ECO1_LAYOUT_DIR) VIEWS_FUNC_SDC=$(ECO1_FUNC_SDC) VIEWS_SHIFT_SDC=$(ECO1_SHIFT_SDC) \
	    CONSTRAINTS_DIR=$(ECO1_CONSTRAINTS) THREADS=$(THREADS)

# Release 1.1's sign-off on a finished ECO build: the own checks that read the RTL or the bench run
# in the patched copy (make eco1).
signoff-eco1: eco1
	scripts/toolchain.sh $(ECO1_LAYOUT_DIR)/toolchain.txt
	CONFIG=signoff/terek_dce_eco1.toml BUILD_DIR=$(ECO1_LAYOUT_DIR) BASE_DIR=$(BUILD_DIR) \
	    SYNTH_NETLIST=$(ECO1_SYNTH) SOURCE_DIR=$(ECO1_DIR) FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb THREADS=$(THREADS) \
	    SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff_all.sh

# Release 1.1's views committed for chip integration in views_eco1/
eco1-handoff-views:
	$(MAKE) handoff-views VIEWS_BUILD=$(ECO1_LAYOUT_DIR) VIEWS_FUNC_SDC=$(ECO1_FUNC_SDC) VIEWS_SHIFT_SDC=$(ECO1_SHIFT_SDC) \
	    CONSTRAINTS_DIR=$(ECO1_CONSTRAINTS) HANDOFF_FOLDER=views_eco1
