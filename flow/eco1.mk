# Release 1.1 ECO: patched copy of the sources, its synthesis and its lint

ECO1_DIR := build/eco1
ECO1_STAMPS := $(ECO1_DIR)/stamps
ECO1_SYNTH_DIR := build/eco1-synth
# scripts and constraints come along so that the own checks that read the RTL or the bench (latency,
# four-state, power ratios) run in the copy on the patched sources.
ECO1_FOLDERS := rtl sim model tb tests scripts constraints
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := $(shell find $(ECO1_FOLDERS) -name __pycache__ -prune -o -type f ! -name '*.pyc' -print | LC_ALL=C sort)

.PHONY: eco1 eco1-synth eco1-lint

eco1: $(ECO1_DIR)/patches.txt

# Patched copy
# The copy redoes itself when a source, a patch or this file changes content.
$(ECO1_STAMPS)/copy.hash: FORCE
	@flow/lib/stamp.sh $@ flow/eco1.mk $(ECO1_SOURCES) $(ECO1_PATCHES)

$(ECO1_DIR)/patches.txt: $(ECO1_STAMPS)/copy.hash
	rm -rf $@ $@.tmp $(addprefix $(ECO1_DIR)/,$(ECO1_FOLDERS))
	mkdir -p $(ECO1_DIR)
	cp -r $(ECO1_FOLDERS) $(ECO1_DIR)/
	find $(ECO1_DIR) -name __pycache__ -prune -exec rm -rf {} +
	touch $@.tmp
	@for patch in $(ECO1_PATCHES); do \
	    echo "patch -p1 -d $(ECO1_DIR) < $$patch"; \
	    patch -p1 --batch --silent --no-backup-if-mismatch -d $(ECO1_DIR) < $$patch || exit 1; \
	    sha256sum $$patch >> $@.tmp; \
	done

# Cases from the patched model
	rm -rf $(ECO1_DIR)/tests/cases
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO1_DIR)/model/make_cases.py --out $(ECO1_DIR)/tests/cases \
		> $(ECO1_DIR)/make_cases.log 2>&1 \
		|| { tail -20 $(ECO1_DIR)/make_cases.log; exit 1; }
	mv $@.tmp $@

# Synthesis of the patched RTL
# A second make reads the copy's file list, so synth.mk and synth.tcl run unchanged on it.
eco1-synth: eco1
	$(MAKE) --no-print-directory $(ECO1_SYNTH_DIR)/1_synth.v BUILD_DIR=$(ECO1_SYNTH_DIR) \
		SYNTH_FILE_LIST=$(ECO1_DIR)/rtl/files.f

eco1-lint: eco1
	LINT_BUILD_DIR=$(ECO1_SYNTH_DIR)/lint scripts/lint_rtl.sh $(ECO1_DIR)/rtl/files.f
