# A1, the grade's metal revision, built from the grade's routed database in a folder of its own
A1 = $(GRADE)_a1
A1_DIR = build/$(A1)
A1_PATCH = eco/a1/rtl.patch
A1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(A1).json"))["files"]))')

.PHONY: a1-rtl a1-synth

# released RTL with A1's patch, in a copy
a1-rtl: $(A1_DIR)/rtl_patch.log

$(A1_DIR)/rtl.stamp: FORCE
	$(call stamp,,$(wildcard rtl/*.sv) $(A1_PATCH))

# A patch that needs fuzz to apply fails, so that a changed released RTL is seen.
$(A1_DIR)/rtl_patch.log: $(A1_DIR)/rtl.stamp
	rm -rf $(A1_DIR)/rtl
	cp -r rtl $(A1_DIR)/rtl
	patch -d $(A1_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(A1_PATCH) > $@.new
	cat $@.new
	mv $@.new $@

# the locked bench with A1's patch, in a copy, for the sign-off's function checks
A1_TB_PATCH = eco/a1/tb.patch

.PHONY: a1-tb
a1-tb: $(A1_DIR)/tb_patch.log

$(A1_DIR)/tb.stamp: FORCE
	$(call stamp,,$(wildcard tb/*.sv) $(A1_TB_PATCH))

$(A1_DIR)/tb_patch.log: $(A1_DIR)/tb.stamp
	rm -rf $(A1_DIR)/tb
	cp -r tb $(A1_DIR)/tb
	patch -d $(A1_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(A1_TB_PATCH) > $@.new
	cat $@.new
	mv $@.new $@

# the grade's own synthesis rule, on the patched copy
a1-synth: a1-rtl
	$(MAKE) --no-print-directory LEVEL=$(GRADE) RESULTS_DIR=$(A1_DIR) RTL_FILES="$(A1_RTL_FILES)" synth
	@peak=$$(grep -oE '^ *[A-Za-z0-9_]+ +\\u_control\.u_csr\.peak\[[0-4]\]' $(A1_DIR)/synth.v | sort -u | wc -l); \
	if [ $$peak -eq 5 ]; then echo "PASS a1-synth: 5 registers u_control.u_csr.peak in $(A1_DIR)/synth.v"; \
	else echo "FAIL a1-synth: $$peak of the 5 registers u_control.u_csr.peak in $(A1_DIR)/synth.v"; exit 1; fi

# The grade's routed DEF on the base masks is recorded by its MD5, that of the layout in the run
# record of the grade with spares. A1 is built only on a rebuild of the grade that gives that DEF.
A1_BASE_MD5 = eco/a1/grade_def.md5
A1_BASE_DEF ?= build/$(GRADE)/6_final.def

.PHONY: a1-base-check a1-base-check-selftest

define base_check
	@test -f $(1) || { echo "FAIL a1-base-check: $(1) missing"; exit 1; }
	@recorded=$$(awk 'NR == 1 { print $$1 }' $(A1_BASE_MD5)); \
	built=$$(md5sum < $(1) | cut -d ' ' -f 1); \
	if ! [[ $$recorded =~ ^[0-9a-f]{32}$$ ]]; then echo "FAIL a1-base-check: no MD5 recorded in $(A1_BASE_MD5)"; exit 1; \
	elif [ "$$built" = "$$recorded" ]; then echo "PASS a1-base-check: $(1) has the recorded MD5 $$recorded"; \
	else echo "FAIL a1-base-check: $(1) has MD5 $$built, the grade's recorded DEF $$recorded"; exit 1; fi
endef

a1-base-check:
	$(call base_check,$(A1_BASE_DEF))

# the copy moves one standard cell by one site
A1_BASE_CASE = $(A1_DIR)/checks/cases/moved_cell.def

a1-base-check-selftest:
	@mkdir -p $(dir $(A1_BASE_CASE))
	python3 scripts/move_cells.py $(A1_BASE_DEF) $(A1_BASE_CASE) --every 50000
	@status=0; $(MAKE) --no-print-directory a1-base-check A1_BASE_DEF=$(A1_BASE_CASE) > $(A1_BASE_CASE:.def=.log) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL a1-base-check: .* has MD5' $(A1_BASE_CASE:.def=.log); then \
	    echo "PASS a1-base-check fails on the grade's DEF with one cell moved"; \
	else \
	    echo "FAIL a1-base-check gave exit $$status on the grade's DEF with one cell moved"; exit 1; \
	fi
	rm -f $(A1_BASE_CASE)

# Own checks of A1's routed design, by the grade's targets where they exist. A1_CHECK_DIR may name
# another routed folder, such as the grade's, for a trial. The scan chains are the grade's, since
# the change keeps every spare flop on its chain.
A1_CHECK_DIR ?= $(A1_DIR)
A1_CHECKS_DIR = $(A1_DIR)/checks
A1_GRADE_DIR = build/$(GRADE)
A1_CHAINS = $(A1_GRADE_DIR)/scan_chains.txt
A1_ROUTED_NETLIST = $(A1_CHECK_DIR)/6_final.v

A1_GRADE_CHECKS = check-clocks list-unscanned check-vt-routed check-floorplan check-slot-selftest check-slot-lef \
                  check-slot-lef-selftest
A1_GRADE_FLAGS = LEVEL=$(GRADE) RESULTS_DIR=$(A1_CHECK_DIR) CHECKS_DIR=$(A1_CHECKS_DIR) CHAIN_LIST=$(A1_CHAINS) \
                 SYNTH_NETLIST=$(A1_DIR)/synth.v PLACED_DEF=$(A1_CHECK_DIR)/6_final.def \
                 FLOORPLAN_SLOT="--slot build/$(DESIGN_NAME)/6_final.def --start $(A1_GRADE_DIR)/1_floorplan.def"

A1_CHECKS = a1-base-check a1-base-check-selftest a1-check-scan a1-check-xprop $(addprefix a1-,$(A1_GRADE_CHECKS)) \
            equiv-a1-base equiv-a1-base-selftest

.PHONY: a1-checks a1-check-scan a1-check-xprop $(addprefix a1-,$(A1_GRADE_CHECKS))

a1-checks:
	status=0; \
	for check in $(A1_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The slot is checked on the routed DEF against A0's routed DEF, and the starting utilization on the
# grade's floorplan, which A1 keeps.
$(addprefix a1-,$(A1_GRADE_CHECKS)): a1-%: FORCE
	$(MAKE) --no-print-directory $(A1_GRADE_FLAGS) $*

# scan shift through every chain of the routed netlist
a1-check-scan: CHECKS_DIR = $(A1_CHECKS_DIR)
a1-check-scan: CHAIN_LIST = $(A1_CHAINS)
a1-check-scan: cell-models
	@test -f $(A1_ROUTED_NETLIST) || { echo "FAIL $(A1_ROUTED_NETLIST) missing"; exit 1; }
	$(call scan_run,scan,$(A1_ROUTED_NETLIST))
	@test "$$(cat $(CHECKS_DIR)/scan/status)" = 0

# control outputs from an all-unknown start, in the patched RTL, its synthesis and the routed netlist
A1_GATE_MODELS = $(abspath sim/fakeram_256x128.v $(LOGIC_MODELS) $(FLOP_MODELS))

a1-check-xprop: CHECKS_DIR = $(A1_CHECKS_DIR)
a1-check-xprop: cell-models a1-synth
	@test -f $(A1_ROUTED_NETLIST) || { echo "FAIL $(A1_ROUTED_NETLIST) missing"; exit 1; }
	$(call xprop_run,xprop_rtl,$(SIMULATE),$(XPROP_MODELS) $(abspath $(A1_RTL_FILES)))
	$(call xprop_run,xprop_synth,$(SIMULATE_GATES),$(A1_GATE_MODELS) $(abspath $(A1_DIR)/synth.v))
	$(call xprop_run,xprop_routed,$(SIMULATE_GATES),$(A1_GATE_MODELS) $(abspath $(A1_ROUTED_NETLIST)))
	@for run in xprop_rtl xprop_synth xprop_routed; do \
	    test "$$(cat $(CHECKS_DIR)/$$run/status)" = 0 || { echo "FAIL a1-check-xprop: $$run"; exit 1; }; \
	done

# A1 against the grade wherever the function is unchanged. The registers whose next state the patch
# changes are cut in both netlists: each becomes a buffer from an input port that both share, so
# every other register and every output is compared. The five peak registers are spare flops of the
# grade, found by their reconnected D pin.
A1_EQUIV_GOLDEN = $(A1_GRADE_DIR)/6_final.v
A1_EQUIV_CUT = --cut 'u_control\.u_csr\.read_snapshot\[[0-4]\]' \
               --cut 'u_control\.u_ahb\.state\[[01]\]' \
               --cut 'u_control\.u_ahb\.ahb_hresp' \
               --cut 'u_control\.u_ahb\.ahb_hreadyout' \
               --cut 'u_control\.u_ahb\.request_address\[[0-4]\]' \
               --cut 'u_control\.u_ahb\.request_write' \
               --cut 'u_control\.u_ahb\.ahb_hrdata\[[01]\]' \
               --cut-if-present 'u_control\.u_csr\.peak\[[0-4]\]'

.PHONY: equiv-a1-base equiv-a1-base-selftest

define equiv_a1_run
	@mkdir -p $(A1_CHECKS_DIR)/$(1)/in
	@for file in $(A1_EQUIV_GOLDEN) $(A1_ROUTED_NETLIST); do test -f $$file || { echo "FAIL $$file missing"; exit 1; }; done
	python3 scripts/cut_registers.py $(A1_EQUIV_GOLDEN) $(A1_ROUTED_NETLIST) \
	    $(A1_CHECKS_DIR)/$(1)/in/grade.v $(A1_CHECKS_DIR)/$(1)/in/a1.v $(A1_EQUIV_CUT) --report $(A1_CHECKS_DIR)/$(1)/cut.txt
	sed -e "s#@BUDGET@#$(2)#" -e "s#@LIBRARIES@#$(EQUIV_LIB_LIST)#" $(EQUIV_A1_JOB) > $(A1_CHECKS_DIR)/$(1)/job.yaml
endef

equiv-a1-base:
	$(call equiv_a1_run,equiv_base,$(EQUIV_BUDGET))
	@cd $$(realpath $(A1_CHECKS_DIR)/equiv_base) && status=0 && { $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; }; \
	tail -n 1 run.log; \
	if [ $$status -eq 0 ]; then echo "PASS equiv-a1-base: $(A1_ROUTED_NETLIST) equal to the grade's final netlist but for the cut registers"; \
	else echo "FAIL equiv-a1-base: exit $$status, see $(A1_CHECKS_DIR)/equiv_base/run.log"; exit 1; fi

# In the cut copy of A1's netlist an AND-OR gate that feeds a learn response flop becomes an
# OR-AND, since the grade's routed netlist has no AND2 on those flops' data inputs.
equiv-a1-base-selftest:
	$(call equiv_a1_run,equiv_base_broken,300)
	python3 scripts/break_netlist.py $(A1_CHECKS_DIR)/equiv_base_broken/in/a1.v $(A1_CHECKS_DIR)/equiv_base_broken/in/a1.v \
	    --swap AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R --feeding 'u_learn\.response'
	@cd $$(realpath $(A1_CHECKS_DIR)/equiv_base_broken) && status=0 && { $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; }; \
	tail -n 1 run.log; \
	if [ $$status -eq 1 ]; then echo "PASS equiv-a1-base finds the difference of an OR-AND for an AND-OR"; \
	else echo "FAIL equiv-a1-base gave exit $$status on a netlist with an OR-AND for an AND-OR"; exit 1; fi

# A1's masks against the grade's, layer by layer on the flattened GDS. Only metal and via layers from
# M1 and V1 up may differ, because the cells and every layer below them stay on the base masks.
A1_MASKS_REPORT = $(A1_DIR)/a1_masks.rpt
A1_MASKS_THREADS ?= 2
COMPARE_MASKS = $(PYTHON_EXE) scripts/compare_gds_layers.py --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp \
                --may-change '^[MV][1-9]_' --threads $(A1_MASKS_THREADS)

.PHONY: a1-masks a1-masks-selftest

a1-masks:
	$(COMPARE_MASKS) $(A1_GRADE_DIR)/6_final.gds $(A1_DIR)/6_final.gds --report $(A1_MASKS_REPORT)

# The copies add a 1 um square on M3 with a label on M3's pin layer, then a square on Active at the
# same place, to the grade's GDS.
A1_MASKS_CASES ?= $(A1_CHECKS_DIR)/masks
A1_MASKS_BOX = 40 200 41 201

define masks_case
	status=0; $(COMPARE_MASKS) $(A1_GRADE_DIR)/6_final.gds $(2) --report $(A1_MASKS_CASES)/$(1).rpt \
	    > $(A1_MASKS_CASES)/$(1).log 2>&1 || status=$$?; \
	changed=$$(awk '$$4 == "changed" { print $$3 }' $(A1_MASKS_CASES)/$(1).rpt 2> /dev/null | xargs); \
	if [ $$status -eq $(3) ] && [ "$$changed" = "$(4)" ] && grep -q '^$(5) gds_layers' $(A1_MASKS_CASES)/$(1).log; then \
	    echo "PASS a1-masks on $(6): exit $$status, changed: $${changed:-none}"; \
	else \
	    echo "FAIL a1-masks on $(6): exit $$status, changed: $${changed:-none}, see $(A1_MASKS_CASES)/$(1).log"; exit 1; \
	fi
endef

a1-masks-selftest:
	@mkdir -p $(A1_MASKS_CASES)
	$(PYTHON_EXE) scripts/add_gds_box.py $(A1_GRADE_DIR)/6_final.gds $(A1_MASKS_CASES)/m3.gds --layer 30/0 --box $(A1_MASKS_BOX) \
	    --label 30/251 probe
	$(PYTHON_EXE) scripts/add_gds_box.py $(A1_MASKS_CASES)/m3.gds $(A1_MASKS_CASES)/active.gds --layer 11/0 --box $(A1_MASKS_BOX)
	@$(call masks_case,same,$(A1_GRADE_DIR)/6_final.gds,0,,PASS,the grade against itself)
	@$(call masks_case,m3,$(A1_MASKS_CASES)/m3.gds,0,M3_drawing M3_pin,PASS,a square and a label added on M3)
	@$(call masks_case,active,$(A1_MASKS_CASES)/active.gds,1,Active_drawing M3_drawing M3_pin,FAIL,squares added on M3 and Active)
	@$(call masks_case,missing,$(A1_MASKS_CASES)/missing.gds,2,,FAIL,a missing file)
	rm -f $(A1_MASKS_CASES)/m3.gds $(A1_MASKS_CASES)/active.gds

# Hand-off views of A1 by the rules of A0's and B0's, one corner a session, from its routed folder
# and the grade's constraints. A1_VIEW_DIR may name another routed folder for a trial.
A1_VIEW_DIR ?= $(A1_DIR)

# The layout's final stage writes the database, netlist and parasitics that the views read. Like the
# layout, the views are made with the grade's settings.
.PHONY: a1-views
a1-views: FORCE
	$(MAKE) --no-print-directory LEVEL=$(GRADE) $(A1_VIEW_DIR)/views.stamp

ifneq ($(A1_VIEW_DIR),$(RESULTS_DIR))
$(eval $(call views_rules,$(A1_VIEW_DIR),constraints/$(GRADE)))
endif
ifeq ($(A1_VIEW_DIR),$(A1_DIR))
$(A1_DIR)/views_inputs.stamp: $(A1_DIR)/reports/6_final_summary.rpt
endif

# flags of A1's whole sign-off run in make signoff
A1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
