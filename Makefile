# Terek-DCE block build

DESIGN ?= terek_dce
THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
export TMPDIR ?= /tmp

.PHONY: all clean
all: place

include flow/synth.mk
include flow/pnr.mk
include flow/scan.mk
include flow/cts.mk
include flow/route.mk
include flow/views.mk
include flow/signoff.mk
include flow/eco1.mk
include flow/eco1_layout.mk
include flow/grid.mk
include flow/ci.mk

clean:
	rm -rf $(BUILD_DIR)
