# Sign-off of the whole block: every stage to GDS, the hand-off views, the sign-off command and the
# project's own checks

SIGNOFF_OUT ?= build/signoff/terek_dce
SIGNOFF_FLAGS ?=

.PHONY: signoff

# The views of the three corners are written side by side, each in a session of its own.
signoff: gds
	scripts/toolchain.sh $(BUILD_DIR)/toolchain.txt
	$(MAKE) -j3 views THREADS=$(THREADS)
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	    scripts/signoff_all.sh
