include flow/config.mk

# A speed grade of the released design builds from the same RTL and scripts, with settings and
# constraints of its own, in a folder of its own.
LEVEL ?= $(DESIGN_NAME)
LEVEL_SETTINGS = $(if $(filter-out $(DESIGN_NAME),$(LEVEL)),flow/$(LEVEL).mk)
ifneq ($(LEVEL_SETTINGS),)
include $(LEVEL_SETTINGS)
endif
export CONSTRAINTS_DIR ?= constraints

include tools/tools.mk

SHELL = /bin/bash
PYTHON_EXE ?= python3
.SHELLFLAGS = -o pipefail -ec

RESULTS_DIR = build/$(LEVEL)
export RESULTS_DIR
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS = $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
SETTINGS = flow/config.mk flow/setup.tcl $(LEVEL_SETTINGS)

.PHONY: all synth floorplan place cts route final gds views signoff picture model clean FORCE
all: place

# A stage is redone only when the contents of its inputs change: its stamp holds their sums
# and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; md5sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/2_2_scan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.def
gds: $(RESULTS_DIR)/6_final.gds
views: $(RESULTS_DIR)/views.stamp
picture: $(RESULTS_DIR)/place.png $(RESULTS_DIR)/layout.png

$(RESULTS_DIR)/synth.stamp: FORCE
	$(call stamp,CLASSES=$(CLASSES),$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS))

$(RESULTS_DIR)/synth.v: $(RESULTS_DIR)/synth.stamp
	$(SYNTHESIZE) $(RESULTS_DIR) $(CLASSES) $(RTL_FILES) 2>&1 | tee $(RESULTS_DIR)/synth.log
	awk '$$3 ~ /_ASAP7_75t_/ { split($$3, name, "_75t_"); count[name[2]] += $$1; total += $$1 } \
	     END { printf "cells %d LVT %d RVT %d SLVT %d SLVT share %.1f%%\n", total, count["L"], count["R"], count["SL"], 100 * count["SL"] / total }' \
	    $(RESULTS_DIR)/synth_cells.rpt | tee $(RESULTS_DIR)/synth_vt.rpt

$(RESULTS_DIR)/1_floorplan.stamp: $(RESULTS_DIR)/synth.v FORCE
	$(call stamp,,$(RESULTS_DIR)/synth.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS) $(SLOT_DEF))

$(RESULTS_DIR)/1_floorplan.odb: $(RESULTS_DIR)/1_floorplan.stamp $(RESULTS_DIR)/synth.v
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(RESULTS_DIR)/1_floorplan.log

$(RESULTS_DIR)/2_1_pdn.stamp: $(RESULTS_DIR)/1_floorplan.odb FORCE
	$(call stamp,,$(RESULTS_DIR)/1_floorplan.odb flow/pdn.tcl $(SETTINGS))

$(RESULTS_DIR)/2_1_pdn.odb: $(RESULTS_DIR)/2_1_pdn.stamp $(RESULTS_DIR)/1_floorplan.odb
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(RESULTS_DIR)/2_1_pdn.log

$(RESULTS_DIR)/2_2_scan.stamp: $(RESULTS_DIR)/2_1_pdn.odb FORCE
	$(call stamp,,$(RESULTS_DIR)/2_1_pdn.odb flow/scan_swap.tcl $(SETTINGS))

$(RESULTS_DIR)/2_2_scan.odb: $(RESULTS_DIR)/2_2_scan.stamp $(RESULTS_DIR)/2_1_pdn.odb
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(RESULTS_DIR)/2_2_scan.log

$(RESULTS_DIR)/3_place.stamp: $(RESULTS_DIR)/2_2_scan.odb FORCE
	$(call stamp,,$(RESULTS_DIR)/2_2_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(PLACE_SCRIPTS) $(SETTINGS) $(CONSTRAINTS))

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.stamp $(RESULTS_DIR)/2_2_scan.odb
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(RESULTS_DIR)/3_place.log

$(RESULTS_DIR)/4_cts.stamp: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,,$(RESULTS_DIR)/3_place.odb flow/cts.tcl flow/corners.tcl $(SETTINGS) $(CONSTRAINTS))

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.stamp $(RESULTS_DIR)/3_place.odb
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(RESULTS_DIR)/4_cts.log

$(RESULTS_DIR)/5_route.stamp: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call stamp,,$(RESULTS_DIR)/4_cts.odb flow/route.tcl $(ROUTE_SCRIPTS) flow/corners.tcl $(SETTINGS) $(CONSTRAINTS))

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.stamp $(RESULTS_DIR)/4_cts.odb
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(RESULTS_DIR)/5_route.log

$(RESULTS_DIR)/6_final.stamp: $(RESULTS_DIR)/5_route.odb FORCE
	$(call stamp,,$(RESULTS_DIR)/5_route.odb flow/final.tcl flow/final_reports.tcl tools/extract.tcl tools/check_wiring.tcl flow/corners.tcl $(SETTINGS) $(CONSTRAINTS))

$(RESULTS_DIR)/6_final.def: $(RESULTS_DIR)/6_final.stamp $(RESULTS_DIR)/5_route.odb
	$(LAYOUT) flow/final.tcl 2>&1 | tee $(RESULTS_DIR)/6_final.log

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ 2>&1 | tee $(RESULTS_DIR)/6_gds.log

# hand-off views of A0, and of B0 once its folder or its ECO is there
include flow/views.mk

# B0's views read the parasitics that its ECO extracts
$(B0_DIR)/views_inputs.stamp: $(B0_DIR)/6_final.spef

# The 1.2 GHz grade, its metal revision A1, the grade's B0, the 8k-entry derivative, A0 and B0 each
# through the sign-off command, one at a time, each followed by the project's own checks of its
# routed design (a grade's slot against A0's routed DEF).
# SIGNOFF_FLAGS passes --record or --release to every run, GRADE_SIGNOFF_FLAGS to the grade's alone.
# A release compares with the record. The timing views of all six are checked last.
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE_CHECKS = check-clocks list-unscanned check-vt-routed check-floorplan check-floorplan-spares-selftest \
               check-slot-selftest check-slot-lef check-slot-lef-selftest
signoff: $(RESULTS_DIR)/6_final.gds b0 $(B0_DIR)/6_final.gds views grade-gds grade-views a1-synth a1-tb a1-gds a1-views \
         grade-b0-tb grade-b0-gds grade-b0-views derivative-tb derivative-gds derivative-views
	status=0; \
	signoff run signoff/$(GRADE).toml $(GRADE_SIGNOFF_FLAGS) || status=1; \
	for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory LEVEL=$(GRADE) SLOT_CHECK_DEF=$(RESULTS_DIR)/6_final.def $$check || status=1; \
	done; \
	signoff run signoff/$(A1).toml $(A1_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory a1-checks || status=1; \
	signoff run signoff/$(GRADE_B0).toml $(GRADE_B0_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-b0-checks || status=1; \
	signoff run signoff/$(DERIVATIVE).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory derivative-checks || status=1; \
	signoff run signoff/$(DESIGN_NAME).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-clocks list-unscanned || status=1; \
	$(B0_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory b0 check-disturbance check-hold-buffers equiv-b0 || status=1; \
	$(MAKE) --no-print-directory check-views check-views-selftest || status=1; \
	exit $$status

$(RESULTS_DIR)/picture.stamp: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,,$(RESULTS_DIR)/3_place.def flow/picture.tcl $(SETTINGS))

$(RESULTS_DIR)/place.png: $(RESULTS_DIR)/picture.stamp $(RESULTS_DIR)/3_place.odb
	PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(RESULTS_DIR)/picture.log

$(RESULTS_DIR)/layout.png: $(RESULTS_DIR)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(RESULTS_DIR)/layout_picture.log

# the README's picture, committed
doc/layout.png: $(RESULTS_DIR)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(RESULTS_DIR)/doc_picture.log

# The 1.2 GHz grade keeps A0's outline and pins, so A0's floorplan comes first.
GRADE = cid_matcher_1200
grade-%: FORCE
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory LEVEL=$(GRADE) $*

# the grade's routed layout for its run record, committed, with its spare groups and the reach
# around the used register marked
# The picture's work folder is the first argument, and a level's own settings file may be the second.
define spares_picture
	@mkdir -p $(1)
	PICTURE_DEF=$< PICTURE_FILE=$(1)/layout_plain.png PICTURE_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(1)/doc_picture.log
	$(PYTHON_EXE) flow/picture_spares.py $< $(1)/layout_plain.png $@ --resolution 0.45 \
	    --settings $(or $(2),flow/$(GRADE).mk) $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
endef

GRADE_PICTURE_DIR ?= build/$(GRADE)
doc/layout_1200.png: build/$(GRADE)/6_final.def flow/picture.tcl flow/picture_spares.py flow/$(GRADE).mk
	$(call spares_picture,$(GRADE_PICTURE_DIR))

model:
	python3 model/run_model.py

clean:
	rm -rf $(RESULTS_DIR)

include checks.mk
include tests/scan/scan.mk
include eco/eco.mk
include eco/a1/a1.mk
include eco/a1/layout.mk
include eco/a1/bench.mk
include grade_b0/bench.mk
include grade_b0/breakdown.mk
include grade_b0/grade_b0.mk
include derivative_8k/bench.mk
include derivative_8k/derivative_8k.mk
include tests/mutants/mutants.mk
include tests/mutants/mutant_27.mk
include tests/formal/formal.mk
