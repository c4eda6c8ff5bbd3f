# Synthesis and scan insertion of terek_dce

# Empty keeps the RTL's own COLUMNS; a number overrides it for a trial
SYNTH_COLUMNS ?=
SYNTH_TOP ?= terek_dce
SYNTH_DIR ?= $(if $(BUILD_DIR),$(BUILD_DIR),build/terek_dce)
SYNTH_FILE_LIST ?= rtl/files.f
SYNTH_PLATFORM := $(FLOW_HOME)/platforms/asap7
SYNTH_SOURCES := $(filter %.sv %.v,$(addprefix $(dir $(SYNTH_FILE_LIST)),$(shell cat $(SYNTH_FILE_LIST) 2>/dev/null)))

# Slow-corner Liberty in three Vt flavors, unpacked at run time
SYNTH_VTS := LVT RVT SLVT
SYNTH_LIBERTY := $(foreach vt,$(SYNTH_VTS),$(addprefix $(SYNTH_DIR)/lib/asap7sc7p5t_, \
	SIMPLE_$(vt)_SS_nldm_211120.lib AO_$(vt)_SS_nldm_211120.lib OA_$(vt)_SS_nldm_211120.lib \
	INVBUF_$(vt)_SS_nldm_220122.lib SEQ_$(vt)_SS_nldm_220123.lib))
SYNTH_MACRO_LIBERTY := $(addprefix $(SYNTH_PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeregfile_128x64.lib fakeram7_64x256.lib)

SYNTH_ENV = TMPDIR=/tmp SYNTH_TOP=$(SYNTH_TOP) SYNTH_FILE_LIST=$(SYNTH_FILE_LIST) SYNTH_COLUMNS=$(SYNTH_COLUMNS) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_MACRO_LIBERTY="$(SYNTH_MACRO_LIBERTY)"
SCAN_ENV = SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_PLATFORM=$(SYNTH_PLATFORM)

.PHONY: synth synth_units

synth: $(SYNTH_DIR)/1_scan.v

synth_units: $(SYNTH_DIR)/units/synth_units.txt

$(SYNTH_DIR)/lib/%.lib: $(SYNTH_PLATFORM)/lib/NLDM/%.lib.gz
	mkdir -p $(@D)
	gzip -dc $< > $@

$(SYNTH_DIR)/lib/%.lib: $(SYNTH_PLATFORM)/lib/NLDM/%.lib
	mkdir -p $(@D)
	cp $< $@

# Each stage reruns when the content of its inputs changes, not their dates.
SYNTH_STAMPS := $(SYNTH_DIR)/stamps
SYNTH_INPUTS = flow/synth.tcl flow/abc.sh $(SYNTH_FILE_LIST) $(SYNTH_SOURCES) $(SYNTH_LIBERTY) \
	SYNTH_COLUMNS=$(SYNTH_COLUMNS)

FORCE:

$(SYNTH_STAMPS)/synth.hash: $(SYNTH_LIBERTY) FORCE
	@flow/lib/stamp.sh $@ $(SYNTH_INPUTS)

$(SYNTH_DIR)/1_synth.v: $(SYNTH_STAMPS)/synth.hash
	$(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

$(SYNTH_STAMPS)/synth_units.hash: $(SYNTH_LIBERTY) FORCE
	@flow/lib/stamp.sh $@ $(SYNTH_INPUTS)

$(SYNTH_DIR)/units/synth_units.txt: $(SYNTH_STAMPS)/synth_units.hash
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_OUT=$(@D) SYNTH_BY_UNIT=1 yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(SYNTH_STAMPS)/scan_swap.hash: $(SYNTH_DIR)/1_synth.v FORCE
	@flow/lib/stamp.sh $@ $(SYNTH_DIR)/1_synth.v flow/scan_swap.tcl flow/lib/openroad.sh

$(SYNTH_DIR)/1_swap.odb: $(SYNTH_STAMPS)/scan_swap.hash
	$(OPENROAD_STEP) $(SYNTH_DIR) scan_swap $(SCAN_ENV) -- -no_init -no_splash -exit flow/scan_swap.tcl \
		> $(SYNTH_DIR)/scan_swap.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/scan_swap.log; exit 1; }

$(SYNTH_STAMPS)/scan_stitch.hash: $(SYNTH_DIR)/1_swap.odb FORCE
	@flow/lib/stamp.sh $@ $(SYNTH_DIR)/1_swap.odb $(SYNTH_DIR)/synchronizers.txt flow/scan_stitch.tcl flow/lib/openroad.sh

$(SYNTH_DIR)/1_scan.v: $(SYNTH_STAMPS)/scan_stitch.hash
	$(OPENROAD_STEP) $(SYNTH_DIR) scan_stitch $(SCAN_ENV) -- -no_init -no_splash -exit flow/scan_stitch.tcl \
		> $(SYNTH_DIR)/scan_stitch.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/scan_stitch.log; exit 1; }
