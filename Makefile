# ============================================================================
# Makefile : implementation flow, checks and their test cases
# ============================================================================

DESIGN         := serang_acq
THREADS        ?= 8
BUILD_DIR      ?= build/$(DESIGN)
KIT_DIR        := build/kit
SETTINGS_EXTRA ?=

ifeq ($(wildcard design.json),)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
else
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

export BUILD_DIR RTL_FILES SETTINGS_EXTRA PDK_ROOT FLOW_HOME

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAMPS   := $(BUILD_DIR)/stamps
LOGS     := $(BUILD_DIR)/logs
STAMP    := flow/stamp.sh
RUN       = flow/run.sh $(LOGS)/$(notdir $@).log

SRAM_VIEWS   := $(foreach sram,2kbyte_1rw1r_32x512_8 1kbyte_1rw1r_32x256_8 1kbyte_1rw1r_8x1024_8,\
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_$(sram)_TT_1p8V_25C.lib \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_$(sram).lef)
FLOW_COMMON  := flow/settings.tcl flow/common.tcl $(SETTINGS_EXTRA) $(KIT_DIR)/kit.sum
CONSTRAINTS  := constraints/func.sdc constraints/shift.sdc constraints/max_transition.tcl

.PHONY: all kit synth floorplan pdn global_place place image ci ci-place bench \
        check-derates check-floorplan check-place test-derates test-floorplan early FORCE

all: place image

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(KIT_DIR)/kit.sum: FORCE
	@$(STAMP) $@ flow/kit_views.tcl $(SRAM_VIEWS)

$(KIT_DIR)/done: $(KIT_DIR)/kit.sum
	tclsh flow/kit_views.tcl $(KIT_DIR)
	@touch $@

kit: $(KIT_DIR)/done

$(STAMPS)/synth.sum: $(KIT_DIR)/done FORCE
	@$(STAMP) $@ flow/synth.tcl $(FLOW_COMMON) $(RTL_FILES) -- $(RTL_FILES)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sum
	$(RUN) yosys -c flow/synth.tcl

synth: $(BUILD_DIR)/1_synth.v

$(STAMPS)/floorplan.sum: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS) $<

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(RUN) $(OPENROAD) flow/floorplan.tcl

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(STAMPS)/pdn.sum: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl $(FLOW_COMMON) $<

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(RUN) $(OPENROAD) flow/pdn.tcl

pdn: $(BUILD_DIR)/3_pdn.odb

$(STAMPS)/global_place.sum: $(BUILD_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $<

$(BUILD_DIR)/4_global_place.odb: $(STAMPS)/global_place.sum
	$(RUN) $(OPENROAD) flow/global_place.tcl

global_place: $(BUILD_DIR)/4_global_place.odb

$(STAMPS)/place.sum: $(BUILD_DIR)/4_global_place.odb FORCE
	@$(STAMP) $@ flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $<

$(BUILD_DIR)/5_place.odb: $(STAMPS)/place.sum
	$(RUN) $(OPENROAD) flow/place.tcl

place: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/reports/5_place.png: $(BUILD_DIR)/5_place.odb flow/image.tcl
	IMAGE_STAGE=5_place QT_QPA_PLATFORM=offscreen $(RUN) $(OPENROAD) flow/image.tcl

image: $(BUILD_DIR)/reports/5_place.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-derates: $(BUILD_DIR)/1_synth.v
	$(RUN) $(OPENROAD) scripts/check_derates.tcl

check-place: $(BUILD_DIR)/4_global_place.odb
	CHECK_STAGE=4_global_place $(RUN) $(OPENROAD) scripts/check_place.tcl

check-floorplan: $(BUILD_DIR)/4_global_place.odb
	CHECK_STAGE=4_global_place $(RUN) $(OPENROAD) scripts/check_floorplan.tcl

# Landing checks: bench with mutants, flow through global placement, early
# sign-off, the project's own checks and their bad inputs, unit tests
ci:
	THREADS=$(THREADS) scripts/ci.sh

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench -j 4 --out build/signoff/bench

# CI: the flow through global placement and the checks on its database
ci-place: global_place
	$(MAKE) --no-print-directory check-place check-floorplan check-derates

early: $(BUILD_DIR)/4_global_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_global_place.odb

# ----------------------------------------------------------------------------
# Test cases: each check must fail on its bad input
# ----------------------------------------------------------------------------

test-derates: $(BUILD_DIR)/1_synth.v
	DERATE_SDC_func=tests/cases/derates/func_no_aging.sdc \
	  flow/expect_fail.sh "late cell derate" $(LOGS)/$@.log $(OPENROAD) scripts/check_derates.tcl

CASE_DIR := $(BUILD_DIR)/cases/macro_in_notch

test-floorplan: $(BUILD_DIR)/1_synth.v $(KIT_DIR)/done
	mkdir -p $(CASE_DIR)
	cp $(BUILD_DIR)/1_synth.v $(CASE_DIR)/1_synth.v
	BUILD_DIR=$(CASE_DIR) SETTINGS_EXTRA=tests/cases/floorplan/macro_in_notch.tcl \
	  flow/run.sh $(LOGS)/$@-floorplan.log $(OPENROAD) flow/floorplan.tcl
	BUILD_DIR=$(CASE_DIR) SETTINGS_EXTRA=tests/cases/floorplan/macro_in_notch.tcl CHECK_STAGE=2_floorplan \
	  flow/expect_fail.sh "in the notch" $(LOGS)/$@.log $(OPENROAD) scripts/check_floorplan.tcl

FORCE:

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

.PHONY: scan check-scan test-scan

$(STAMPS)/scan.sum: $(BUILD_DIR)/5_place.odb FORCE
	@$(STAMP) $@ flow/scan.tcl $(FLOW_COMMON) $(CONSTRAINTS) $<

$(BUILD_DIR)/5_1_scan.odb: $(STAMPS)/scan.sum
	$(RUN) $(OPENROAD) flow/scan.tcl

scan: $(BUILD_DIR)/5_1_scan.odb

# Shift through every chain of the stitched netlist
check-scan: $(BUILD_DIR)/5_1_scan.odb scripts/scan_shift.sh tb/scan_shift_tb.sv
	flow/run.sh $(LOGS)/$@.log scripts/scan_shift.sh
	@grep -h "^SCAN" $(LOGS)/$@.log

# The shift must fail on a copy with chain 0 cut in the middle
test-scan: $(BUILD_DIR)/5_1_scan.odb scripts/scan_shift.sh tb/scan_shift_tb.sv
	flow/expect_fail.sh "SCAN FAIL" $(LOGS)/$@.log scripts/scan_shift.sh --cut 0

# ----------------------------------------------------------------------------
# Clock tree and global route
# ----------------------------------------------------------------------------

# The clock tree reads the placed database, or the scan-stitched one once
# it is built (make cts CTS_INPUT=5_1_scan).
CTS_INPUT   ?= 5_place
CLOCK_STAGE ?= 6_cts
export CTS_INPUT

.PHONY: cts global_route check-clocks check-trunk

$(STAMPS)/cts.sum: $(BUILD_DIR)/$(CTS_INPUT).odb FORCE
	@$(STAMP) $@ flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS) $< -- $(CTS_INPUT)

$(BUILD_DIR)/6_cts.odb: $(STAMPS)/cts.sum
	$(RUN) $(OPENROAD) flow/cts.tcl

cts: $(BUILD_DIR)/6_cts.odb

$(STAMPS)/global_route.sum: $(BUILD_DIR)/6_cts.odb FORCE
	@$(STAMP) $@ flow/global_route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $<

$(BUILD_DIR)/7_global_route.odb: $(STAMPS)/global_route.sum
	$(RUN) $(OPENROAD) flow/global_route.tcl

global_route: $(BUILD_DIR)/7_global_route.odb

check-clocks: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	CHECK_STAGE=$(CLOCK_STAGE) $(RUN) $(OPENROAD) scripts/clock_report.tcl

check-trunk: $(BUILD_DIR)/7_global_route.odb
	CHECK_STAGE=7_global_route $(RUN) $(OPENROAD) scripts/trunk_report.tcl
