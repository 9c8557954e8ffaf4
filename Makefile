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

# Read only by the scan hold stage and the views, so that no other stage
# starts again when it changes.
CAPTURE_SDC  := constraints/capture.sdc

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
	DERATE_SDC_capture=tests/cases/derates/capture_no_sram_derate.sdc \
	  flow/expect_fail.sh "capture ss_100C_1v60: late cell derate 1.123500 on sky130_sram" $(LOGS)/$@-capture.log $(OPENROAD) scripts/check_derates.tcl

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

# The clock tree reads the scan-stitched database; CTS_INPUT=5_place builds
# a tree on the placement without chains.
CTS_INPUT   ?= 5_1_scan
CLOCK_STAGE ?= 6_cts
export CTS_INPUT

.PHONY: cts shift_hold global_route check-clocks check-trunk reset-cone test-shift-hold

$(STAMPS)/cts.sum: $(BUILD_DIR)/$(CTS_INPUT).odb FORCE
	@$(STAMP) $@ flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS) $< -- $(CTS_INPUT)

$(BUILD_DIR)/6_cts.odb: $(STAMPS)/cts.sum
	$(RUN) $(OPENROAD) flow/cts.tcl

cts: $(BUILD_DIR)/6_cts.odb

$(STAMPS)/shift_hold.sum: $(BUILD_DIR)/6_cts.odb FORCE
	@$(STAMP) $@ flow/shift_hold.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(CAPTURE_SDC) $<

$(BUILD_DIR)/6_1_shift.odb: $(STAMPS)/shift_hold.sum
	$(RUN) $(OPENROAD) flow/shift_hold.tcl

shift_hold: $(BUILD_DIR)/6_1_shift.odb

$(STAMPS)/global_route.sum: $(BUILD_DIR)/6_1_shift.odb FORCE
	@$(STAMP) $@ flow/global_route.tcl flow/trunk_rules.tcl $(FLOW_COMMON) $(CONSTRAINTS) $<

$(BUILD_DIR)/7_global_route.odb: $(STAMPS)/global_route.sum
	$(RUN) $(OPENROAD) flow/global_route.tcl

global_route: $(BUILD_DIR)/7_global_route.odb

# The scan hold stage's check of func must fail with hold cells taken out
test-shift-hold: $(BUILD_DIR)/6_1_shift.odb
	mkdir -p $(CASES_DIR)/fast_func_path
	CASE_SOURCE=$< CASE_TARGET=$(CASES_DIR)/fast_func_path/6_1_capture_repair.odb \
	  flow/run.sh $(LOGS)/$@-case.log $(OPENROAD) tests/cases/hold/fast_func_path.tcl
	BUILD_DIR=$(CASES_DIR)/fast_func_path HOLD_STEP=check_func \
	  flow/expect_fail.sh "func: FAIL, hold no longer met" $(LOGS)/$@.log $(OPENROAD) flow/shift_hold.tcl

check-clocks: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	CHECK_STAGE=$(CLOCK_STAGE) $(RUN) $(OPENROAD) scripts/clock_report.tcl

check-trunk: $(BUILD_DIR)/7_global_route.odb
	CHECK_STAGE=7_global_route $(RUN) $(OPENROAD) scripts/trunk_report.tcl

# Leaves of the reset ports' cones, which the sign-off record counts as
# excepted endpoints
reset-cone: $(BUILD_DIR)/9_final.odb
	CHECK_STAGE=9_final $(RUN) $(OPENROAD) scripts/reset_cone.tcl

# ----------------------------------------------------------------------------
# Routing, final database and views
# ----------------------------------------------------------------------------

.PHONY: detail_route route_hold eco final gds views netlist spef sdc lef lib test-views

$(STAMPS)/detail_route.sum: $(BUILD_DIR)/7_global_route.odb FORCE
	@$(STAMP) $@ flow/detail_route.tcl flow/trunk_guides.tcl flow/met5_keepout.tcl flow/step_notes.tcl flow/trunk_rules.tcl $(FLOW_COMMON) $(CONSTRAINTS) $< $(BUILD_DIR)/7_global_route.guide

$(BUILD_DIR)/8_0_route.odb: $(STAMPS)/detail_route.sum
	$(RUN) $(OPENROAD) flow/detail_route.tcl

# The flow's corners, as flow/settings.tcl sets them.
FLOW_CORNERS := $(shell sed -n 's/^set flow_corners {\(.*\)}$$/\1/p' flow/settings.tcl)
ifeq ($(strip $(FLOW_CORNERS)),)
$(error no flow_corners in flow/settings.tcl)
endif

# The route is extracted at each flow corner with that corner's kit rules
# (flow/extract.tcl), one session a corner.
ROUTE_SPEFS := $(foreach corner,$(FLOW_CORNERS),$(BUILD_DIR)/8_0_route.$(corner).spef)
EXTRACT_SCRIPTS := flow/route_extract.tcl flow/extract.tcl flow/net_names.tcl

$(STAMPS)/route_extract_%.sum: $(BUILD_DIR)/8_0_route.odb FORCE
	@$(STAMP) $@ $(EXTRACT_SCRIPTS) $(FLOW_COMMON) $< -- $*

$(BUILD_DIR)/8_0_route.%.spef: $(STAMPS)/route_extract_%.sum
	EXTRACT_CORNER=$* $(RUN) $(OPENROAD) flow/route_extract.tcl

# The repair stage runs flow/route_extract.tcl on the database that it
# writes or keeps.
$(STAMPS)/route_repair.sum: $(BUILD_DIR)/8_0_route.odb $(ROUTE_SPEFS) FORCE
	@$(STAMP) $@ flow/route_repair.tcl flow/eco_route.tcl flow/met5_keepout.tcl flow/step_notes.tcl flow/trunk_rules.tcl \
	  $(EXTRACT_SCRIPTS) $(FLOW_COMMON) $(CONSTRAINTS) $< $(ROUTE_SPEFS) $(BUILD_DIR)/8_detail_route.guide

$(BUILD_DIR)/8_detail_route.odb: $(STAMPS)/route_repair.sum
	$(RUN) $(OPENROAD) flow/route_repair.tcl

detail_route: $(BUILD_DIR)/8_detail_route.odb

$(STAMPS)/route_hold.sum: $(BUILD_DIR)/8_detail_route.odb FORCE
	@$(STAMP) $@ flow/route_hold.tcl flow/guides.tcl flow/eco_route.tcl flow/met5_keepout.tcl flow/step_notes.tcl flow/trunk_rules.tcl flow/extract.tcl \
	  $(FLOW_COMMON) $(CONSTRAINTS) $(CAPTURE_SDC) $< $(foreach corner,$(FLOW_CORNERS),$(BUILD_DIR)/8_detail_route.$(corner).spef)

$(BUILD_DIR)/8_hold.odb: $(STAMPS)/route_hold.sum
	$(RUN) $(OPENROAD) flow/route_hold.tcl

route_hold: $(BUILD_DIR)/8_hold.odb

# The ECO stage resizes drivers over the slew or capacitance limit on the
# extraction of the route hold stage's database and routes their nets
# again (flow/eco.tcl); it writes its input unchanged when there is none.
$(STAMPS)/eco.sum: $(BUILD_DIR)/8_hold.odb FORCE
	@$(STAMP) $@ flow/eco.tcl flow/guides.tcl flow/eco_route.tcl flow/met5_keepout.tcl flow/step_notes.tcl flow/trunk_rules.tcl \
	  $(EXTRACT_SCRIPTS) $(FLOW_COMMON) $(CONSTRAINTS) $< $(BUILD_DIR)/8_hold_capture.guide

$(BUILD_DIR)/8_eco.odb: $(STAMPS)/eco.sum
	$(RUN) $(OPENROAD) flow/eco.tcl

eco: $(BUILD_DIR)/8_eco.odb

$(STAMPS)/final.sum: $(BUILD_DIR)/8_eco.odb FORCE
	@$(STAMP) $@ flow/final.tcl $(EXTRACT_SCRIPTS) $(FLOW_COMMON) $(CONSTRAINTS) $<

# VIEWS_ONLY=1 takes the final database as it stands and checks none of the
# stages before it, for views of a build that was copied from an earlier
# commit whose stage scripts have changed since.
ifeq ($(VIEWS_ONLY),1)
$(BUILD_DIR)/9_final.odb:
	@test -f $@ || { echo "VIEWS_ONLY=1 needs $@"; exit 1; }
else
$(BUILD_DIR)/9_final.odb: $(STAMPS)/final.sum
	$(RUN) $(OPENROAD) flow/final.tcl
endif

final: $(BUILD_DIR)/9_final.odb

# The kit's own layouts are streamed, not the flow platform's copy.
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_LEFS     := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                $(foreach sram,2kbyte_1rw1r_32x512_8 1kbyte_1rw1r_32x256_8 1kbyte_1rw1r_8x1024_8,$(abspath $(KIT_DIR))/sky130_sram_$(sram).lef)
GDS_FILES    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                $(foreach sram,2kbyte_1rw1r_32x512_8 1kbyte_1rw1r_32x256_8 1kbyte_1rw1r_8x1024_8,\
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_$(sram).gds)

$(STAMPS)/gds.sum: $(BUILD_DIR)/9_final.odb FORCE
	@$(STAMP) $@ flow/gds.py $(BUILD_DIR)/9_final.def $(KLAYOUT_TECH) $(GDS_LEFS) $(GDS_FILES)

$(BUILD_DIR)/9_final.gds: $(STAMPS)/gds.sum
	$(RUN) $(PYTHON_EXE) flow/gds.py --tech $(KLAYOUT_TECH) --def $(BUILD_DIR)/9_final.def --top $(DESIGN) \
	  --lef $(GDS_LEFS) --gds $(GDS_FILES) --out $@

gds: $(BUILD_DIR)/9_final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Every view of the final database is read back by the tool that consumes
# it, and the check leaves a file under views/checks once it passes. The
# capture mode joins VIEW_MODES when its constraints are in constraints/.
VIEWS_DIR    := $(BUILD_DIR)/views
VIEW_CHECKS  := $(VIEWS_DIR)/checks
VIEW_MODES   := func shift capture
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
STA          := sta -no_init -no_splash -exit
OPENROAD_PY  := openroad -python -no_init -no_splash -exit
TECH_LEF     := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Stamps and views made by pattern rules are kept, or make would delete
# them as intermediate files and rebuild the views on every run.
# The route's extraction stamps too: run 16's make signoff deleted them at
# the end of its first step, and each later step extracted the route again,
# whose SPEF dates then ran the repair stage again (5,388 s a step).
.PRECIOUS: $(STAMPS)/route_extract_%.sum
.PRECIOUS: $(STAMPS)/sdc_%.sum $(STAMPS)/lib_%.sum $(STAMPS)/spef_%.sum \
           $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DIR)/$(DESIGN)_%.lib

# Layout and netlists as the final stage wrote them
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/9_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/9_final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/9_final.v $@

$(VIEWS_DIR)/$(DESIGN)_power.v: $(BUILD_DIR)/9_final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/9_final_power.v $@

# Abstract
$(STAMPS)/lef.sum: $(BUILD_DIR)/9_final.odb FORCE
	@$(STAMP) $@ flow/abstract.py $(TECH_LEF) $<

$(VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/lef.sum
	TECH_LEF=$(TECH_LEF) ABSTRACT_OUT=$@ $(RUN) $(OPENROAD_PY) flow/abstract.py

# Constraints of each mode
$(STAMPS)/sdc_%.sum: $(BUILD_DIR)/9_final.odb FORCE
	@$(STAMP) $@ flow/final_sdc.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(CAPTURE_SDC) $< -- $*

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/sdc_%.sum
	VIEW_MODE=$* $(RUN) $(OPENROAD) flow/final_sdc.tcl

# Parasitics and Liberty model of each corner
$(STAMPS)/spef_%.sum: $(BUILD_DIR)/9_final.odb FORCE
	@$(STAMP) $@ flow/view_spef.tcl flow/extract.tcl $(FLOW_COMMON) $< -- $*

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(STAMPS)/spef_%.sum
	VIEW_CORNER=$* $(RUN) $(OPENROAD) flow/view_spef.tcl

$(STAMPS)/lib_%.sum: $(BUILD_DIR)/9_final.odb $(VIEWS_DIR)/$(DESIGN)_%.spef FORCE
	@$(STAMP) $@ flow/timing_model.tcl $(FLOW_COMMON) $(CONSTRAINTS) $< $(VIEWS_DIR)/$(DESIGN)_$*.spef -- $*

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(STAMPS)/lib_%.sum
	VIEW_CORNER=$* $(RUN) $(OPENROAD) flow/timing_model.tcl

# Read-backs
$(VIEW_CHECKS)/$(DESIGN).gds.ok: $(VIEWS_DIR)/$(DESIGN).gds scripts/check_gds.py
	$(RUN) $(PYTHON_EXE) scripts/check_gds.py --gds $< --top $(DESIGN) $(GDS_OUTLINE)
	@mkdir -p $(@D) && touch $@

$(VIEW_CHECKS)/$(DESIGN).lef.ok: $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_NETLIST) scripts/check_abstract.py
	VIEW_FILE=$< VIEW_NETLIST=$(VIEW_NETLIST) TECH_LEF=$(TECH_LEF) $(RUN) $(OPENROAD_PY) scripts/check_abstract.py
	@mkdir -p $(@D) && touch $@

$(VIEW_CHECKS)/%.v.ok: $(VIEWS_DIR)/%.v $(VIEW_NETLIST) scripts/check_views.tcl
	VIEW_KIND=netlist VIEW_FILE=$< VIEW_NETLIST=$(VIEW_NETLIST) $(RUN) $(STA) scripts/check_views.tcl
	@mkdir -p $(@D) && touch $@

$(VIEW_CHECKS)/%.lib.ok: $(VIEWS_DIR)/%.lib $(VIEW_NETLIST) scripts/check_views.tcl
	VIEW_KIND=lib VIEW_FILE=$< VIEW_NETLIST=$(VIEW_NETLIST) $(RUN) $(STA) scripts/check_views.tcl
	@mkdir -p $(@D) && touch $@

$(VIEW_CHECKS)/%.spef.ok: $(VIEWS_DIR)/%.spef $(VIEW_NETLIST) scripts/check_views.tcl
	VIEW_KIND=spef VIEW_FILE=$< VIEW_NETLIST=$(VIEW_NETLIST) $(RUN) $(STA) scripts/check_views.tcl
	@mkdir -p $(@D) && touch $@

$(VIEW_CHECKS)/$(DESIGN)_%.sdc.ok: $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEW_NETLIST) scripts/check_views.tcl
	VIEW_KIND=sdc VIEW_MODE=$* VIEW_FILE=$< VIEW_NETLIST=$(VIEW_NETLIST) $(RUN) $(STA) scripts/check_views.tcl
	@mkdir -p $(@D) && touch $@

# Die and notch corner in um for the layout check, from the settings
GDS_OUTLINE = $(shell echo 'source flow/settings.tcl; lassign $$core_size w h; lassign $$die_margin x y; \
                puts "--die [expr {$$w + 2 * $$x}] [expr {$$h + 2 * $$y}] --notch [expr {$$w / 2.0 + 2 * $$x}] [expr {$$h / 2.0 + 2 * $$y}]"' | tclsh)

checked = $(patsubst $(VIEWS_DIR)/%,$(VIEW_CHECKS)/%.ok,$(1))

netlist: $(call checked,$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_power.v)
lef:     $(call checked,$(VIEWS_DIR)/$(DESIGN).lef)
sdc:     $(call checked,$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc))
spef:    $(call checked,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef))
lib:     $(call checked,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib))
views:   gds $(call checked,$(VIEWS_DIR)/$(DESIGN).gds) netlist spef lef sdc lib

# Each read-back must fail on a view cut short, and the abstract check on
# an abstract whose obstructions cover the notch.
BAD_VIEWS := $(BUILD_DIR)/cases/bad_views

test-views: views
	mkdir -p $(BAD_VIEWS)
	head -c 1000000 $(VIEWS_DIR)/$(DESIGN).gds > $(BAD_VIEWS)/$(DESIGN).gds
	flow/expect_fail.sh "VIEW FAIL gds: cannot read" $(LOGS)/$@-gds.log \
	  $(PYTHON_EXE) scripts/check_gds.py --gds $(BAD_VIEWS)/$(DESIGN).gds --top $(DESIGN) $(GDS_OUTLINE)
	head -c 100000 $(VIEWS_DIR)/$(DESIGN).lef > $(BAD_VIEWS)/$(DESIGN).lef
	VIEW_FILE=$(BAD_VIEWS)/$(DESIGN).lef VIEW_NETLIST=$(VIEW_NETLIST) TECH_LEF=$(TECH_LEF) \
	  flow/expect_fail.sh "VIEW FAIL lef: no macro" $(LOGS)/$@-lef.log $(OPENROAD_PY) scripts/check_abstract.py
	CASE_SOURCE=$(BUILD_DIR)/9_final.odb CASE_TARGET=$(BAD_VIEWS)/$(DESIGN)_notch.lef \
	  flow/run.sh $(LOGS)/$@-notch-case.log $(OPENROAD) tests/cases/views/notch_blocked.tcl
	VIEW_FILE=$(BAD_VIEWS)/$(DESIGN)_notch.lef VIEW_NETLIST=$(VIEW_NETLIST) TECH_LEF=$(TECH_LEF) \
	  flow/expect_fail.sh "in the notch" $(LOGS)/$@-notch.log $(OPENROAD_PY) scripts/check_abstract.py
	head -c 1000000 $(VIEW_NETLIST) > $(BAD_VIEWS)/$(DESIGN).v
	VIEW_KIND=netlist VIEW_FILE=$(BAD_VIEWS)/$(DESIGN).v VIEW_NETLIST=$(VIEW_NETLIST) \
	  flow/expect_fail.sh "VIEW FAIL netlist" $(LOGS)/$@-netlist.log $(STA) scripts/check_views.tcl
	head -c 100000 $(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60.lib > $(BAD_VIEWS)/$(DESIGN)_ss_100C_1v60.lib
	VIEW_KIND=lib VIEW_FILE=$(BAD_VIEWS)/$(DESIGN)_ss_100C_1v60.lib VIEW_NETLIST=$(VIEW_NETLIST) \
	  flow/expect_fail.sh "VIEW FAIL lib" $(LOGS)/$@-lib.log $(STA) scripts/check_views.tcl
	head -c 40000000 $(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60.spef > $(BAD_VIEWS)/$(DESIGN)_ss_100C_1v60.spef
	VIEW_KIND=spef VIEW_FILE=$(BAD_VIEWS)/$(DESIGN)_ss_100C_1v60.spef VIEW_NETLIST=$(VIEW_NETLIST) \
	  flow/expect_fail.sh "VIEW FAIL spef" $(LOGS)/$@-spef.log $(STA) scripts/check_views.tcl
	head -c 50000 $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(BAD_VIEWS)/$(DESIGN)_func.sdc
	VIEW_KIND=sdc VIEW_MODE=func VIEW_FILE=$(BAD_VIEWS)/$(DESIGN)_func.sdc VIEW_NETLIST=$(VIEW_NETLIST) \
	  flow/expect_fail.sh "VIEW FAIL sdc" $(LOGS)/$@-sdc.log $(STA) scripts/check_views.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The final layout is built from the scan-stitched database. The project's
# scripts read sign-off's own extraction of each corner, so they follow the
# sign-off run. Every step runs, and make signoff fails at the end if one
# of them failed.
FINAL_STAGE   := 9_final
SIGNOFF_OUT   := build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
SPEF_DIR      ?= $(SIGNOFF_OUT)/parasitics
CASES_DIR     := $(BUILD_DIR)/cases
TRUNK_STAGE   ?= 7_global_route
SIGNOFF_VARS  := CTS_INPUT=5_1_scan CLOCK_STAGE=$(FINAL_STAGE) TRUNK_STAGE=$(FINAL_STAGE)
SIGNOFF_STEPS := signoff-build test-views signoff-run timing-report crossing-report clock-report trunk-report check-floorplan-scan check-derates \
                 check-scan xcheck test-timing test-crossing test-clocks test-clocks-capture test-trunk test-trunk-spef test-floorplan-scan test-scan \
                 test-shift-hold test-guides test-trunk-fit

.PHONY: signoff signoff-build signoff-run timing-report crossing-report test-crossing clock-report trunk-report check-floorplan-scan xcheck \
        test-timing test-clocks test-clocks-capture test-trunk test-trunk-spef test-floorplan-scan test-guides test-trunk-fit

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_VARS); then \
	    echo "signoff step $$step: pass"; \
	  else \
	    echo "signoff step $$step: FAIL"; \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "make signoff: FAIL in$$failed"; \
	  exit 1; \
	fi; \
	echo "make signoff: PASS"

signoff-build: views

signoff-run:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Derated timing of every mode and corner on the final layout
timing-report: $(BUILD_DIR)/$(FINAL_STAGE).odb
	CHECK_STAGE=$(FINAL_STAGE) SPEF_DIR=$(SPEF_DIR) THREADS=$(THREADS) $(RUN) $(OPENROAD) scripts/timing_report.tcl
	@cat $(BUILD_DIR)/reports/timing_summary.txt

# Slack between core_clk and axi_clk, the offset the chip may add between them
crossing-report: $(BUILD_DIR)/$(FINAL_STAGE).odb
	CHECK_STAGE=$(FINAL_STAGE) SPEF_DIR=$(SPEF_DIR) THREADS=$(THREADS) $(RUN) $(OPENROAD) scripts/crossing_report.tcl
	@cat $(BUILD_DIR)/reports/crossing_summary.txt

clock-report: $(BUILD_DIR)/$(FINAL_STAGE).odb
	CHECK_STAGE=$(FINAL_STAGE) PARASITICS=spef SPEF_DIR=$(SPEF_DIR) THREADS=$(THREADS) \
	  $(RUN) $(OPENROAD) scripts/clock_report.tcl

trunk-report: $(BUILD_DIR)/$(FINAL_STAGE).odb
	CHECK_STAGE=$(FINAL_STAGE) PARASITICS=spef SPEF_DIR=$(SPEF_DIR) $(RUN) $(OPENROAD) scripts/trunk_report.tcl

check-floorplan-scan: $(BUILD_DIR)/5_1_scan.odb
	CHECK_STAGE=5_1_scan $(RUN) $(OPENROAD) scripts/check_floorplan.tcl

xcheck:
	$(RUN) scripts/xcheck.sh

# A bad input must fail a report in every mode, not in one of them.
TEST_MODES := func shift capture
define every_mode
	@for mode in $(TEST_MODES); do \
	  grep -q "^FAIL $$mode [A-Za-z0-9_]*: $(1)" $(2) || { echo "FAIL: '$(1)' not reported in $$mode, see $(2)"; exit 1; }; \
	done
endef

# The timing report must fail where a corner has no parasitics
test-timing: $(BUILD_DIR)/$(TRUNK_STAGE).odb
	mkdir -p $(CASES_DIR)/no_parasitics
	CHECK_STAGE=$(TRUNK_STAGE) SPEF_DIR=$(CASES_DIR)/no_parasitics REPORT_DIR=$(CASES_DIR)/no_parasitics THREADS=$(THREADS) \
	  flow/expect_fail.sh "no parasitics" $(LOGS)/$@.log $(OPENROAD) scripts/timing_report.tcl
	$(call every_mode,no parasitics,$(LOGS)/$@.log)

# The crossing report must fail where a corner has no parasitics
test-crossing: $(BUILD_DIR)/$(FINAL_STAGE).odb
	mkdir -p $(CASES_DIR)/no_parasitics
	CHECK_STAGE=$(FINAL_STAGE) SPEF_DIR=$(CASES_DIR)/no_parasitics REPORT_DIR=$(CASES_DIR)/no_parasitics THREADS=$(THREADS) \
	  flow/expect_fail.sh "no parasitics" $(LOGS)/$@.log $(OPENROAD) scripts/crossing_report.tcl

# The clock script must fail on a trunk driver shrunk to clkbuf_1
test-clocks: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	mkdir -p $(CASES_DIR)/weak_trunk
	CASE_SOURCE=$< CASE_TARGET=$(CASES_DIR)/weak_trunk/$(CLOCK_STAGE).odb \
	  flow/run.sh $(LOGS)/$@-case.log $(OPENROAD) tests/cases/clocks/weak_trunk.tcl
	BUILD_DIR=$(CASES_DIR)/weak_trunk CHECK_STAGE=$(CLOCK_STAGE) PARASITICS=estimate THREADS=$(THREADS) \
	  flow/expect_fail.sh "clock slew clk_trunk_0/X" $(LOGS)/$@.log $(OPENROAD) scripts/clock_report.tcl
	$(call every_mode,clock slew clk_trunk_0/X,$(LOGS)/$@.log)

# The clock script must fail in capture where the clock muxes' clk inputs are
# cut as in func, which leaves the axi_clk and sample_clk registers off scan_clk.
test-clocks-capture: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	CHECK_STAGE=$(CLOCK_STAGE) PARASITICS=estimate CLOCK_MODES=capture THREADS=$(THREADS) \
	  CLOCK_SDC_capture=tests/cases/clocks/capture_mux_disabled.sdc REPORT_DIR=$(CASES_DIR)/capture_mux_disabled \
	  flow/expect_fail.sh "not clocked by scan_clk" $(LOGS)/$@.log $(OPENROAD) scripts/clock_report.tcl

# The trunk script must fail on a trunk net that lost its rule and layers
test-trunk: $(BUILD_DIR)/$(TRUNK_STAGE).odb
	mkdir -p $(CASES_DIR)/thin_trunk
	CASE_SOURCE=$< CASE_TARGET=$(CASES_DIR)/thin_trunk/$(TRUNK_STAGE).odb \
	  flow/run.sh $(LOGS)/$@-case.log $(OPENROAD) tests/cases/trunk/thin_trunk.tcl
	BUILD_DIR=$(CASES_DIR)/thin_trunk CHECK_STAGE=$(TRUNK_STAGE) PARASITICS=estimate \
	  flow/expect_fail.sh "under twice the default" $(LOGS)/$@.log $(OPENROAD) scripts/trunk_report.tcl

# The trunk report must fail on a trunk net that the SPEF does not annotate
test-trunk-spef: $(BUILD_DIR)/$(TRUNK_STAGE).odb
	mkdir -p $(CASES_DIR)/renamed_trunk
	CASE_SOURCE=$< CASE_TARGET=$(CASES_DIR)/renamed_trunk/$(TRUNK_STAGE).odb \
	  flow/run.sh $(LOGS)/$@-case.log $(OPENROAD) tests/cases/trunk/renamed_trunk.tcl
	BUILD_DIR=$(CASES_DIR)/renamed_trunk CHECK_STAGE=$(TRUNK_STAGE) PARASITICS=spef SPEF_DIR=$(abspath $(SPEF_DIR)) \
	  flow/expect_fail.sh "has no parasitics in the SPEF" $(LOGS)/$@.log $(OPENROAD) scripts/trunk_report.tcl

# The guide check of the route hold and ECO stages (flow/guides.tcl) must
# stop on a net that lost its wires and guides
test-guides: $(BUILD_DIR)/8_detail_route.odb
	CASE_SOURCE=$< flow/expect_fail.sh "nets to route have no guide" $(LOGS)/$@.log $(OPENROAD) tests/cases/guides/unguided_net.tcl

# The trunk guide fit must move a met5 box off a strap row and stop where
# no usable track is left
test-trunk-fit: $(BUILD_DIR)/7_global_route.odb
	CASE_SOURCE=$< flow/expect_fail.sh "has no usable track" $(LOGS)/$@.log $(OPENROAD) tests/cases/trunk/no_track.tcl

# The scan check must fail on a chain that ends on a synchronizer first stage
test-floorplan-scan: $(BUILD_DIR)/5_1_scan.odb
	mkdir -p $(CASES_DIR)/scan_tail_on_meta
	ln -sf $(abspath $(BUILD_DIR))/2_floorplan.odb $(CASES_DIR)/scan_tail_on_meta/2_floorplan.odb
	CASE_SOURCE=$< CASE_TARGET=$(CASES_DIR)/scan_tail_on_meta/5_1_scan.odb \
	  flow/run.sh $(LOGS)/$@-case.log $(OPENROAD) tests/cases/floorplan/scan_tail_on_meta.tcl
	BUILD_DIR=$(CASES_DIR)/scan_tail_on_meta CHECK_STAGE=5_1_scan \
	  flow/expect_fail.sh "ends on the synchronizer first stage" $(LOGS)/$@.log $(OPENROAD) scripts/check_floorplan.tcl
