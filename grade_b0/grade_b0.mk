# B0 of the 1.2 GHz grade, laid out anew from the patched RTL in a folder of its own
GRADE_B0 = $(GRADE)_b0
GRADE_B0_DIR = build/$(GRADE_B0)
GRADE_B0_RTL_PATCHES = eco/a1/rtl.patch grade_b0/rtl.patch
GRADE_B0_TB_PATCHES = eco/a1/tb.patch
GRADE_B0_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(GRADE_B0).json"))["files"]))')

.PHONY: grade-b0-rtl grade-b0-tb

# released RTL and locked bench with their patches, in copies; a patch that needs fuzz fails
define patched_copy
$(GRADE_B0_DIR)/$(1).stamp: FORCE
	$$(call stamp,,$$(wildcard $(1)/*.sv) $(2))

$(GRADE_B0_DIR)/$(1)_patch.log: $(GRADE_B0_DIR)/$(1).stamp
	rm -rf $(GRADE_B0_DIR)/$(1)
	cp -r $(1) $(GRADE_B0_DIR)/$(1)
	for patch in $(2); do \
	    patch -d $(GRADE_B0_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$$$patch; \
	done > $$@.new
	cat $$@.new
	mv $$@.new $$@
endef

$(eval $(call patched_copy,rtl,$(GRADE_B0_RTL_PATCHES)))
$(eval $(call patched_copy,tb,$(GRADE_B0_TB_PATCHES)))

grade-b0-rtl: $(GRADE_B0_DIR)/rtl_patch.log
grade-b0-tb: $(GRADE_B0_DIR)/tb_patch.log

# any stage or check of the flow on the level, after A0's floorplan, which holds the slot
grade-b0-%: grade-b0-rtl FORCE
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory LEVEL=$(GRADE_B0) RTL_FILES="$(GRADE_B0_RTL_FILES)" $*

# Own checks of the routed design, by the grade's targets: the slot against A0's routed DEF and
# abstract, the grade's spare plan and starting utilization, clocks with the SRAM gates, scan shift
# through every chain of the routed netlist, and control outputs from an all-unknown start in the
# patched RTL, its synthesis and the routed netlist.
GRADE_B0_FLOW_CHECKS = check-clocks check-clocks-selftest list-unscanned check-vt-routed check-floorplan \
                       check-floorplan-spares-selftest check-slot-selftest check-slot-lef check-slot-lef-selftest
GRADE_B0_CHECKS = $(addprefix grade-b0-,$(GRADE_B0_FLOW_CHECKS)) grade-b0-check-scan grade-b0-check-xprop
GRADE_B0_CHECKS_DIR = $(GRADE_B0_DIR)/checks
GRADE_B0_ROUTED_NETLIST = $(GRADE_B0_DIR)/6_final.v

.PHONY: grade-b0-checks grade-b0-check-scan grade-b0-check-xprop

grade-b0-checks:
	status=0; \
	for check in $(GRADE_B0_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SLOT_CHECK_DEF=build/$(DESIGN_NAME)/6_final.def || status=1; \
	done; \
	exit $$status

grade-b0-check-scan: CHECKS_DIR = $(GRADE_B0_CHECKS_DIR)
grade-b0-check-scan: CHAIN_LIST = $(GRADE_B0_DIR)/scan_chains.txt
grade-b0-check-scan: cell-models
	@test -f $(GRADE_B0_ROUTED_NETLIST) || { echo "FAIL $(GRADE_B0_ROUTED_NETLIST) missing"; exit 1; }
	$(call scan_run,scan_routed,$(GRADE_B0_ROUTED_NETLIST))
	@test "$$(cat $(CHECKS_DIR)/scan_routed/status)" = 0

grade-b0-check-xprop: CHECKS_DIR = $(GRADE_B0_CHECKS_DIR)
grade-b0-check-xprop: cell-models grade-b0-rtl
	@for file in $(GRADE_B0_DIR)/synth.v $(GRADE_B0_ROUTED_NETLIST); do test -f $$file || { echo "FAIL $$file missing"; exit 1; }; done
	$(call xprop_run,xprop_rtl,$(SIMULATE),$(XPROP_MODELS) $(abspath $(GRADE_B0_RTL_FILES)))
	$(call xprop_run,xprop_synth,$(SIMULATE_GATES),$(A1_GATE_MODELS) $(abspath $(GRADE_B0_DIR)/synth.v))
	$(call xprop_run,xprop_routed,$(SIMULATE_GATES),$(A1_GATE_MODELS) $(abspath $(GRADE_B0_ROUTED_NETLIST)))
	@for run in xprop_rtl xprop_synth xprop_routed; do \
	    test "$$(cat $(CHECKS_DIR)/$$run/status)" = 0 || { echo "FAIL grade-b0-check-xprop: $$run"; exit 1; }; \
	done

# Flags of the level's whole sign-off run in make signoff. Its area goal is open in signoff/pending,
# which a release run refuses, so the level runs without --release and is compared with the record.
GRADE_B0_SIGNOFF_FLAGS ?= $(filter-out --release,$(SIGNOFF_FLAGS))

# the routed layout for its run record, committed, with the grade's spare groups marked
doc/layout_1200_b0.png: $(GRADE_B0_DIR)/6_final.def flow/picture.tcl flow/picture_spares.py flow/$(GRADE_B0).mk
	$(call spares_picture,$(GRADE_B0_DIR))
