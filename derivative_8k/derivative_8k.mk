# The 8k-entry derivative, laid out from synthesis in an outline of its own
DERIVATIVE = $(DESIGN_NAME)_8k
DERIVATIVE_DIR = build/$(DERIVATIVE)
DERIVATIVE_RTL_PATCHES = eco/a1/rtl.patch grade_b0/rtl.patch derivative_8k/rtl.patch
DERIVATIVE_TB_PATCHES = eco/a1/tb.patch derivative_8k/tb.patch
DERIVATIVE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DERIVATIVE).json"))["files"]))')

.PHONY: derivative-rtl derivative-tb

# released RTL and locked bench with their patches, in copies; a patch that needs fuzz fails
define derivative_copy
$(DERIVATIVE_DIR)/$(1).stamp: FORCE
	$$(call stamp,,$$(wildcard $(1)/*.sv) $(2))

$(DERIVATIVE_DIR)/$(1)_patch.log: $(DERIVATIVE_DIR)/$(1).stamp
	rm -rf $(DERIVATIVE_DIR)/$(1)
	cp -r $(1) $(DERIVATIVE_DIR)/$(1)
	for patch in $(2); do \
	    patch -d $(DERIVATIVE_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$$$patch; \
	done > $$@.new
	cat $$@.new
	mv $$@.new $$@
endef

$(eval $(call derivative_copy,rtl,$(DERIVATIVE_RTL_PATCHES)))
$(eval $(call derivative_copy,tb,$(DERIVATIVE_TB_PATCHES)))

derivative-rtl: $(DERIVATIVE_DIR)/rtl_patch.log
derivative-tb: $(DERIVATIVE_DIR)/tb_patch.log

# any stage or check of the flow on the level
derivative-%: derivative-rtl FORCE
	$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) RTL_FILES="$(DERIVATIVE_RTL_FILES)" $*

# Own checks of the routed design: clocks with the SRAM gates, flops off the chains, SLVT share,
# floorplan with spares, starting utilization and the SRAMs' orientations and pin edges, scan shift
# through every chain of the routed netlist, and control outputs from an all-unknown start in the
# patched RTL, its synthesis and the routed netlist. They run at the level, with its SRAM.
DERIVATIVE_FLOW_CHECKS = check-clocks check-clocks-selftest list-unscanned check-vt-routed check-floorplan \
                         check-floorplan-selftest check-floorplan-spares-selftest routed-check-scan routed-check-xprop
DERIVATIVE_CHECKS = $(addprefix derivative-,$(DERIVATIVE_FLOW_CHECKS))
ROUTED_NETLIST = $(RESULTS_DIR)/6_final.v

.PHONY: derivative-checks routed-check-scan routed-check-xprop

derivative-checks:
	status=0; \
	for check in $(DERIVATIVE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

routed-check-scan: cell-models
	@test -f $(ROUTED_NETLIST) || { echo "FAIL $(ROUTED_NETLIST) missing"; exit 1; }
	$(call scan_run,scan_routed,$(ROUTED_NETLIST))
	@test "$$(cat $(CHECKS_DIR)/scan_routed/status)" = 0

routed-check-xprop: cell-models
	@for file in $(SYNTH_NETLIST) $(ROUTED_NETLIST); do test -f $$file || { echo "FAIL $$file missing"; exit 1; }; done
	$(call xprop_run,xprop_rtl,$(SIMULATE),$(XPROP_MODELS) $(abspath $(RTL_FILES)))
	$(call xprop_run,xprop_synth,$(SIMULATE_GATES),$(abspath sim/$(SRAM_MACRO).v $(LOGIC_MODELS) $(FLOP_MODELS) $(SYNTH_NETLIST)))
	$(call xprop_run,xprop_routed,$(SIMULATE_GATES),$(abspath sim/$(SRAM_MACRO).v $(LOGIC_MODELS) $(FLOP_MODELS) $(ROUTED_NETLIST)))
	@for run in xprop_rtl xprop_synth xprop_routed; do \
	    test "$$(cat $(CHECKS_DIR)/$$run/status)" = 0 || { echo "FAIL routed-check-xprop: $$run"; exit 1; }; \
	done

# hand-off views of the level
.PHONY: derivative-views
derivative-views: derivative-rtl
	$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) RTL_FILES="$(DERIVATIVE_RTL_FILES)" $(DERIVATIVE_DIR)/views.stamp

# the routed layout for its run record, committed, with the spare groups marked; drawn at the level,
# which names its SRAM
doc/layout_8k.png: $(DERIVATIVE_DIR)/6_final.def flow/picture.tcl flow/picture_spares.py flow/$(DERIVATIVE).mk
	$(if $(filter $(DERIVATIVE),$(LEVEL)),,$(error doc/layout_8k.png is drawn by make derivative-layout-picture))
	$(call spares_picture,$(DERIVATIVE_DIR),flow/$(DERIVATIVE).mk)

.PHONY: derivative-layout-picture
derivative-layout-picture: derivative-rtl
	$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) RTL_FILES="$(DERIVATIVE_RTL_FILES)" doc/layout_8k.png

# The spine's routing demand at each SRAM row, estimated on the power grid's database before placement:
# nets whose pins and expected cells lie on both sides of the row, and the read-to-write select wires
# beside the facing SRAMs, against the vertical tracks that the straps leave.
.PHONY: spine-demand
spine-demand:
	DEMAND_DB=$(RESULTS_DIR)/2_1_pdn.odb DEMAND_REPORT=$(RESULTS_DIR)/reports/spine_demand.rpt \
	    $(LAYOUT) scripts/spine_demand.tcl > $(RESULTS_DIR)/spine_demand.log 2>&1 \
	    || { tail -n 5 $(RESULTS_DIR)/spine_demand.log; exit 1; }
	cat $(RESULTS_DIR)/reports/spine_demand.rpt

# the sign-off command's design and bench checks on the derivative, for continuous integration
.PHONY: derivative-function
derivative-function: derivative-rtl derivative-tb
	signoff run signoff/$(DERIVATIVE).toml --only design,bench --out build/ci/function_$(DERIVATIVE) -j $(CHECK_THREADS)
