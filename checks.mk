include tools/checks.mk

CHECKS_DIR ?= build/checks
PLACED_DB = $(RESULTS_DIR)/3_place.odb
PLACED_DEF = $(RESULTS_DIR)/3_place.def
SYNTH_NETLIST = $(RESULTS_DIR)/synth.v
CHAIN_LIST = $(RESULTS_DIR)/scan_chains.txt
PLACED_NETLIST = $(CHECKS_DIR)/placed.v
CHECK_THREADS = 4

# sign-off checks of every landing
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci function early check-floorplan check-slot-selftest check-placed equiv check-xprop check-scan check-vt check-vt-routed \
        check-floorplan-selftest check-floorplan-spares-selftest check-placed-selftest equiv-selftest check-xprop-selftest \
        check-scan-selftest check-vt-selftest placed-netlist cell-models

CI_STEPS = function place check-floorplan check-placed equiv early check-xprop check-scan check-capture check-vt \
           check-floorplan-selftest check-placed-selftest equiv-selftest check-xprop-selftest \
           check-scan-selftest check-capture-selftest check-vt-selftest test-mutants test-mutant-27 \
           clear-cycles clear-cycles-selftest
CI_GRADE_STEPS = grade-place grade-check-floorplan grade-early grade-check-slot-selftest grade-check-floorplan-spares-selftest \
                 grade-b0-tb grade-b0-place grade-b0-check-floorplan grade-b0-early grade-b0-equiv
CI_GRADE_LOG = build/ci/grade.log
space := $() $()
CI_DERIVATIVE_STEPS = derivative-function derivative-bank-bench derivative-bank-bench-selftest derivative-place derivative-check-floorplan \
                      derivative-early derivative-equiv
CI_DERIVATIVE_LOG = build/ci/derivative.log

# steps in the background, each with its result line
define ci_background
	for background_step in $(1); do \
	    echo "== $$background_step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$background_step THREADS=$(CHECK_THREADS); then \
	        echo "PASS $$background_step ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "FAIL $$background_step ($$(( $$(date +%s) - start )) s)"; \
	    fi; \
	done > $(2) 2>&1
endef

# Every step runs, and the last line counts them. The derivative's steps start at once in the
# background. The steps of the grade and of its B0 need A0's floorplan, so they start in the
# background once A0 is placed. Their results are counted at the end.
ci:
	@mkdir -p $(dir $(CI_GRADE_LOG)); \
	: > $(CI_GRADE_LOG); \
	: > $(CI_DERIVATIVE_LOG); \
	passed=0; failed=0; grade_job=; \
	$(call ci_background,$(CI_DERIVATIVE_STEPS),$(CI_DERIVATIVE_LOG)) & \
	derivative_job=$$!; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step THREADS=$(CHECK_THREADS); then \
	        echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; failed=$$((failed + 1)); \
	    fi; \
	    if [ $$step = place ]; then \
	        $(call ci_background,$(CI_GRADE_STEPS),$(CI_GRADE_LOG)) & \
	        grade_job=$$!; \
	    fi; \
	done; \
	if [ -n "$$grade_job" ]; then wait $$grade_job; fi; \
	wait $$derivative_job; \
	cat $(CI_GRADE_LOG) $(CI_DERIVATIVE_LOG); \
	background_passed=$$(cat $(CI_GRADE_LOG) $(CI_DERIVATIVE_LOG) | grep -cE '^PASS ($(subst $(space),|,$(strip $(CI_GRADE_STEPS) $(CI_DERIVATIVE_STEPS)))) \(' || true); \
	passed=$$((passed + background_passed)); \
	failed=$$((failed + $(words $(CI_GRADE_STEPS) $(CI_DERIVATIVE_STEPS)) - background_passed)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off command
function:
	signoff run signoff/$(DESIGN_NAME).toml --only $(FUNCTION_CHECKS) --out build/ci/function -j $(CHECK_THREADS)

early:
	@test -f $(PLACED_DEF) || { echo "FAIL early: $(PLACED_DEF) missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) --out build/ci/early_$(LEVEL) -j $(CHECK_THREADS) \
	    | tee $(CHECKS_DIR)/early.log
	@! tail -n 1 $(CHECKS_DIR)/early.log | grep -Eq 'SIGNOFF (FAIL|ERROR)'

# floorplan and scan targets
FLOORPLAN_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 --lef $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
# The chain list is required once the stitch writes it.
FLOORPLAN_CHAINS = $(if $(shell grep -l scan_chains.txt flow/scan_stitch.tcl),--chains $(CHAIN_LIST))

# A grade is held to the released slot, by default A0's floorplan and in the sign-off run its routed DEF.
# An outline that holds a spare-area reserve is held to its starting utilization.
SLOT_CHECK_DEF ?= $(SLOT_DEF)
FLOORPLAN_SLOT = $(if $(SLOT_DEF),--slot $(SLOT_CHECK_DEF) --start $(RESULTS_DIR)/1_floorplan.def,$(if $(SPARE_AREA),--start $(RESULTS_DIR)/1_floorplan.def))
FLOORPLAN_SETTINGS = --settings flow/config.mk $(addprefix --settings ,$(LEVEL_SETTINGS))

check-floorplan:
	python3 scripts/check_floorplan.py $(PLACED_DEF) $(FLOORPLAN_LEFS) $(FLOORPLAN_SETTINGS) $(FLOORPLAN_CHAINS) $(FLOORPLAN_SLOT)

# the grade's abstract against A0's: footprint and every signal pin's shapes
SLOT_LEF ?= build/$(DESIGN_NAME)/views/$(DESIGN_NAME).lef
.PHONY: check-slot-lef check-slot-lef-selftest
check-slot-lef:
	python3 scripts/compare_lef.py $(RESULTS_DIR)/views/$(DESIGN_NAME).lef $(SLOT_LEF)

# The copy moves the first rectangle of the abstract's first signal pin. The supply pins, which
# the check leaves to the grid, can come first.
check-slot-lef-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	awk '/^  PIN / { signal = ($$2 != "VDD" && $$2 != "VSS") } \
	     signal && !moved && /RECT [0-9.]* / { sub(/RECT [0-9.]* /, "RECT 1.000 "); moved = 1 } { print }' \
	    $(RESULTS_DIR)/views/$(DESIGN_NAME).lef > $(CHECKS_DIR)/cases/moved_pin.lef
	@! cmp -s $(RESULTS_DIR)/views/$(DESIGN_NAME).lef $(CHECKS_DIR)/cases/moved_pin.lef || { echo "FAIL no pin moved in the copy"; exit 1; }
	@status=0; python3 scripts/compare_lef.py $(CHECKS_DIR)/cases/moved_pin.lef $(SLOT_LEF) > $(CHECKS_DIR)/cases/moved_pin_lef.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL lef_pins: .* 1 changed' $(CHECKS_DIR)/cases/moved_pin_lef.log; then \
	    echo "PASS check-slot-lef fails on an abstract with a pin moved"; \
	else \
	    echo "FAIL check-slot-lef gave exit $$status on an abstract with a pin moved"; exit 1; \
	fi

# The timing views of every stepping that has them: each delay arc falls from SS to TT to FF, which
# fails where a view was written with several corners loaded and the fast model took slow delays.
VIEW_DIRS ?= build/$(DESIGN_NAME) $(B0_DIR) build/$(GRADE) $(A1_DIR) $(GRADE_B0_DIR) $(DERIVATIVE_DIR)
.PHONY: check-views check-views-selftest clear-cycles clear-cycles-selftest
check-views:
	@status=0; for dir in $(VIEW_DIRS); do \
	    echo "views of $$dir"; python3 scripts/check_view_corners.py $$dir/views || status=1; \
	done; exit $$status

# Two bad fast views of A0: the slow model in the fast one's place, and the fast model with the first
# clock-to-output delay raised to 9,999 ps.
VIEWS_SELFTEST_DIR ?= build/$(DESIGN_NAME)/views
check-views-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	awk '/timing_type : rising_edge;/ { edge = 1 } \
	     edge && !done && /values\("/ { sub(/values\("[-0-9.]*/, "values(\"9999"); done = 1 } { print }' \
	    $(VIEWS_SELFTEST_DIR)/$(DESIGN_NAME)_ff.lib > $(CHECKS_DIR)/cases/slow_arc_ff.lib
	@! cmp -s $(VIEWS_SELFTEST_DIR)/$(DESIGN_NAME)_ff.lib $(CHECKS_DIR)/cases/slow_arc_ff.lib || { echo "FAIL no arc changed in the copy"; exit 1; }
	@for case in slow_view slow_arc; do \
	    if [ $$case = slow_view ]; then fast=$(VIEWS_SELFTEST_DIR)/$(DESIGN_NAME)_ss.lib; else fast=$(CHECKS_DIR)/cases/slow_arc_ff.lib; fi; \
	    status=0; python3 scripts/check_view_corners.py --files $(VIEWS_SELFTEST_DIR)/$(DESIGN_NAME)_ss.lib \
	        $(VIEWS_SELFTEST_DIR)/$(DESIGN_NAME)_tt.lib $$fast > $(CHECKS_DIR)/cases/$$case.log || status=$$?; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL view corners: .* [1-9][0-9]* out of order' $(CHECKS_DIR)/cases/$$case.log; then \
	        echo "PASS check-views fails on $$case: `tail -1 $(CHECKS_DIR)/cases/$$case.log`"; \
	    else \
	        echo "FAIL check-views gave exit $$status on $$case"; exit 1; \
	    fi; \
	done
	rm -f $(CHECKS_DIR)/cases/slow_arc_ff.lib

# the copy moves the first result pin one track along the east edge
check-slot-selftest:
	@test -n "$(SLOT_DEF)" || { echo "FAIL no released slot for $(LEVEL)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/cases
	awk '/^PINS/ { pins = 1 } pins && /^ *- res_/ { moving = 1 } \
	     moving && /PLACED/ && !done { $$5 = $$5 + 144; done = 1 } { print }' $(PLACED_DEF) > $(CHECKS_DIR)/cases/moved_pin.def
	@! cmp -s $(PLACED_DEF) $(CHECKS_DIR)/cases/moved_pin.def || { echo "FAIL no pin moved in the copy"; exit 1; }
	@status=0; python3 scripts/check_floorplan.py $(CHECKS_DIR)/cases/moved_pin.def $(FLOORPLAN_LEFS) $(FLOORPLAN_SETTINGS) \
	    $(FLOORPLAN_SLOT) > $(CHECKS_DIR)/cases/moved_pin.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL slot_pins: .* 1 changed' $(CHECKS_DIR)/cases/moved_pin.log; then \
	    echo "PASS check-floorplan fails on a pin moved from the released slot"; \
	else \
	    echo "FAIL check-floorplan gave exit $$status on a pin moved from the released slot"; exit 1; \
	fi

check-floorplan-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	sed -E '0,/$(SRAM_MACRO) \+ FIXED \( (-?[0-9]+) (-?[0-9]+) \) FN ;/s//$(SRAM_MACRO) + FIXED ( \1 \2 ) N ;/' \
	    $(PLACED_DEF) > $(CHECKS_DIR)/cases/turned_sram.def
	@! cmp -s $(PLACED_DEF) $(CHECKS_DIR)/cases/turned_sram.def || { echo "FAIL no SRAM turned in the copy"; exit 1; }
	@status=0; python3 scripts/check_floorplan.py $(CHECKS_DIR)/cases/turned_sram.def $(FLOORPLAN_LEFS) \
	    $(FLOORPLAN_SETTINGS) > $(CHECKS_DIR)/cases/turned_sram.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL macro .* N FIXED' $(CHECKS_DIR)/cases/turned_sram.log; then \
	    echo "PASS check-floorplan fails on a turned SRAM"; \
	else \
	    echo "FAIL check-floorplan gave exit $$status on a turned SRAM"; exit 1; \
	fi

# The first copy moves every spare clk flop to 400 um, far from the used register. The second run
# bounds the starting utilization below the figure that the spares bring.
check-floorplan-spares-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	awk '/^ *- spare_g[0-9]+_flop[0-9]+ .* PLACED \(/ { $$8 = 400000 } { print }' $(PLACED_DEF) > $(CHECKS_DIR)/cases/spares_away.def
	@! cmp -s $(PLACED_DEF) $(CHECKS_DIR)/cases/spares_away.def || { echo "FAIL no spare flop moved in the copy"; exit 1; }
	@status=0; python3 scripts/check_floorplan.py $(CHECKS_DIR)/cases/spares_away.def $(FLOORPLAN_LEFS) $(FLOORPLAN_SETTINGS) \
	    $(FLOORPLAN_SLOT) > $(CHECKS_DIR)/cases/spares_away.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL spare_flops_near_used: 0 spare clk flops' $(CHECKS_DIR)/cases/spares_away.log; then \
	    echo "PASS check-floorplan fails on spare flops moved away from the used register"; \
	else \
	    echo "FAIL check-floorplan gave exit $$status on spare flops moved away from the used register"; exit 1; \
	fi
	@status=0; python3 scripts/check_floorplan.py $(PLACED_DEF) $(FLOORPLAN_LEFS) $(FLOORPLAN_SETTINGS) \
	    $(FLOORPLAN_SLOT) --start-max-pct 50 > $(CHECKS_DIR)/cases/spares_start.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL start_utilization: .* from synthesis and the spares' $(CHECKS_DIR)/cases/spares_start.log; then \
	    echo "PASS check-floorplan fails on a starting utilization with spares over a bound of 50%"; \
	else \
	    echo "FAIL check-floorplan gave exit $$status on a starting utilization with spares over a bound of 50%"; exit 1; \
	fi

# placement, supply and constraints
PLACED_LOG = $(CHECKS_DIR)/placed

check-placed:
	@mkdir -p $(PLACED_LOG)
	@status=0; \
	for mode in func scan_shift; do \
	    CHECK_DB=$(PLACED_DB) CHECK_SDC=$(CONSTRAINTS_DIR)/$$mode.sdc $(LAYOUT) scripts/check_placed.tcl \
	        > $(PLACED_LOG)/$$mode.log 2>&1 || true; \
	    grep -E '^(PASS|FAIL|note)' $(PLACED_LOG)/$$mode.log || true; \
	    python3 scripts/check_log.py $(PLACED_LOG)/$$mode.log --done '^checks finished' \
	        --forbid "constraint_objects $$mode=not found" --forbid "errors $$mode=^(\[ERROR|Error)" || status=1; \
	done; \
	exit $$status

check-placed-selftest:
	@mkdir -p $(CHECKS_DIR)/cases/constraints
	cp constraints/*.sdc $(CHECKS_DIR)/cases/constraints/
	sed -i 's/{hdr_valid hdr_data/{hdr_vaild hdr_data/' $(CHECKS_DIR)/cases/constraints/func.sdc
	@! cmp -s constraints/func.sdc $(CHECKS_DIR)/cases/constraints/func.sdc || { echo "FAIL no port misspelled in the copy"; exit 1; }
	CHECK_DB=$(PLACED_DB) CHECK_SDC=$(CHECKS_DIR)/cases/constraints/func.sdc $(LAYOUT) scripts/check_placed.tcl \
	    > $(CHECKS_DIR)/cases/misspelled_port.log 2>&1 || true
	@python3 scripts/check_log.py $(CHECKS_DIR)/cases/misspelled_port.log --done '^checks finished' \
	    --forbid 'constraint_objects=not found' > $(CHECKS_DIR)/cases/misspelled_port.judged || true
	@if grep -q '^FAIL constraint_objects' $(CHECKS_DIR)/cases/misspelled_port.judged; then \
	    echo "PASS check-placed fails on a misspelled port"; \
	else \
	    echo "FAIL check-placed took a misspelled port"; exit 1; \
	fi

placed-netlist:
	@mkdir -p $(CHECKS_DIR)
	NETLIST_DB=$(PLACED_DB) NETLIST_FILE=$(PLACED_NETLIST) $(LAYOUT) scripts/write_netlist.tcl > $(CHECKS_DIR)/placed_netlist.log 2>&1 \
	    || { tail -n 5 $(CHECKS_DIR)/placed_netlist.log; echo "FAIL placed netlist not written"; exit 1; }

# equivalence of the placed netlist with the RTL
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
             $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib
EQUIV_LIB_LIST = $(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))
comma = ,

# The equivalence checker refuses paths through a link, so it runs in the real folder behind build/.
EQUIV_BUDGET = 900

define equiv_run
	@mkdir -p $(CHECKS_DIR)/$(1)/in
	$(EQUIV_REFERENCE) $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(CHECKS_DIR)/$(1)/in/ref.findings \
	    -o $(CHECKS_DIR)/$(1)/in/ref.v $(RTL_FILES) > $(CHECKS_DIR)/$(1)/ref.log 2>&1 \
	    || { tail -n 5 $(CHECKS_DIR)/$(1)/ref.log; echo "FAIL reference not written"; exit 1; }
	$(EQUIV_SYNTHESIZE) $(CHECKS_DIR)/$(1)/synth $(CLASSES) $(RTL_FILES) > $(CHECKS_DIR)/$(1)/synth.log 2>&1 \
	    || { tail -n 5 $(CHECKS_DIR)/$(1)/synth.log; echo "FAIL stages not written"; exit 1; }
	@cmp -s $(CHECKS_DIR)/$(1)/synth/synth.v $(SYNTH_NETLIST) \
	    || { echo "FAIL the synthesis run for the stages gave another netlist than $(SYNTH_NETLIST)"; exit 1; }
	rm -rf $(CHECKS_DIR)/$(1)/in/stages && mv $(CHECKS_DIR)/$(1)/synth/stages $(CHECKS_DIR)/$(1)/in/stages
	python3 scripts/remove_port.py $(PLACED_NETLIST) $(CHECKS_DIR)/$(1)/in/net.v --port scan_out
	sed -e "s#@NETLIST@#net.v#" -e "s#@BUDGET@#$(2)#" -e "s#@LIBRARIES@#$(EQUIV_LIB_LIST)#" $(EQUIV_JOB) \
	    > $(CHECKS_DIR)/$(1)/job.yaml
endef

equiv: placed-netlist
	$(call equiv_run,equiv,$(EQUIV_BUDGET))
	@cd $$(realpath $(CHECKS_DIR)/equiv) && status=0 && { $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; }; \
	tail -n 3 run.log; \
	if [ $$status -eq 0 ]; then echo "PASS equiv: placed netlist equal to the RTL"; \
	else echo "FAIL equiv: exit $$status, see $(CHECKS_DIR)/equiv/run.log"; exit 1; fi

# The swapped gate feeds a learn response flop, so that a difference is reached in a few cycles
# and the checker must answer with one, not run out of time.
equiv-selftest: placed-netlist
	$(call equiv_run,equiv_broken,300)
	python3 scripts/break_netlist.py $(CHECKS_DIR)/equiv_broken/in/net.v $(CHECKS_DIR)/equiv_broken/in/net.v \
	    --swap AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R --feeding 'u_learn\.response'
	@cd $$(realpath $(CHECKS_DIR)/equiv_broken) && status=0 && { $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; }; \
	tail -n 2 run.log; \
	if [ $$status -eq 1 ]; then echo "PASS equiv finds the difference of an OR for an AND"; \
	else echo "FAIL equiv gave exit $$status on a netlist with an OR for an AND"; exit 1; fi

# gate simulation models
# The kit has RVT models only, so the LVT and SLVT cells are copies with the name changed.
CELLS_DIR = $(CHECKS_DIR)/cells
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
LOGIC_MODELS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL,$(CELLS_DIR)/$(group)_$(vt).v))
FLOP_MODELS = $(foreach vt,R L SL,$(CELLS_DIR)/SEQ_$(vt).v)

cell-models:
	@mkdir -p $(CELLS_DIR)
	@for group in AO INVBUF OA SIMPLE SEQ; do \
	    model=$$(ls $(KIT_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v); \
	    cp $$model $(CELLS_DIR)/$${group}_R.v; \
	    for vt in L SL; do \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CELLS_DIR)/$${group}_$$vt.v; \
	    done; \
	done

# control outputs from an all-unknown start
XPROP_BENCH = $(abspath tests/xprop/cid_matcher_xprop_tb.sv)
XPROP_MODELS = $(abspath sim/$(SRAM_MACRO).v $(CELLS_DIR)/SEQ_R.v $(CELLS_DIR)/INVBUF_R.v)

define xprop_run
	@mkdir -p $(CHECKS_DIR)/$(1)
	cd $(CHECKS_DIR)/$(1) && status=0 && { $(2) --top cid_matcher_xprop_tb $(XPROP_BENCH) $(3) > run.log 2>&1 || status=$$?; }; \
	echo $$status > status; grep -E '^(PASS|FAIL)' run.log || tail -n 5 run.log
endef

check-xprop: cell-models
	$(call xprop_run,xprop_rtl,$(SIMULATE),$(XPROP_MODELS) $(abspath $(RTL_FILES)))
	@test -f $(SYNTH_NETLIST) || { echo "FAIL $(SYNTH_NETLIST) missing"; exit 1; }
	$(call xprop_run,xprop_synth,$(SIMULATE_GATES),$(abspath sim/$(SRAM_MACRO).v $(LOGIC_MODELS) $(FLOP_MODELS) $(SYNTH_NETLIST)))
	@test "$$(cat $(CHECKS_DIR)/xprop_rtl/status)" = 0 && test "$$(cat $(CHECKS_DIR)/xprop_synth/status)" = 0

# The copy loses the reset of the learn response valid flop.
XPROP_CASE = $(CHECKS_DIR)/cases/xprop_rtl

check-xprop-selftest: cell-models
	@rm -rf $(XPROP_CASE) && mkdir -p $(XPROP_CASE)
	cp $(RTL_FILES) $(XPROP_CASE)/
	sed -i "0,/^ *lrsp_valid <= 1'b0;/{/^ *lrsp_valid <= 1'b0;/d}" $(XPROP_CASE)/cidm_learn.sv
	@! cmp -s rtl/cidm_learn.sv $(XPROP_CASE)/cidm_learn.sv || { echo "FAIL no reset removed in the copy"; exit 1; }
	$(call xprop_run,xprop_broken,$(SIMULATE),$(XPROP_MODELS) $(abspath $(addprefix $(XPROP_CASE)/,$(notdir $(RTL_FILES)))))
	@if [ "$$(cat $(CHECKS_DIR)/xprop_broken/status)" != 0 ] && grep -q '^FAIL core outputs unknown' $(CHECKS_DIR)/xprop_broken/run.log; then \
	    echo "PASS check-xprop fails on a flop without its reset"; \
	else \
	    echo "FAIL check-xprop took a flop without its reset"; exit 1; \
	fi

# scan shift through every chain
SCAN_BENCH = $(abspath tests/scan/cid_matcher_scan_tb.sv tests/scan/scan_cells.sv)
SCAN_MODELS = $(abspath sim/$(SRAM_MACRO).v $(LOGIC_MODELS))

define scan_run
	@mkdir -p $(CHECKS_DIR)/$(1)
	@test -f $(CHAIN_LIST) || { echo "FAIL $(CHAIN_LIST) missing"; exit 1; }
	awk '{ printf "+length%d=%d\n", NR - 1, NF - 1 }' $(CHAIN_LIST) > $(CHECKS_DIR)/$(1)/lengths.f
	cd $(CHECKS_DIR)/$(1) && status=0 && { $(SIMULATE_GATES) --top cid_matcher_scan_tb $(SCAN_BENCH) $(SCAN_MODELS) \
	    $(abspath $(2)) -f lengths.f > run.log 2>&1 || status=$$?; }; \
	echo $$status > status; grep -E '^(PASS|FAIL)' run.log || tail -n 5 run.log
endef

check-scan: placed-netlist cell-models
	$(call scan_run,scan,$(PLACED_NETLIST))
	@test "$$(cat $(CHECKS_DIR)/scan/status)" = 0

check-scan-selftest: placed-netlist cell-models
	@mkdir -p $(CHECKS_DIR)/cases
	python3 scripts/break_netlist.py $(PLACED_NETLIST) $(CHECKS_DIR)/cases/cut_chain.v --cut-chain $(CHAIN_LIST) 0
	$(call scan_run,scan_broken,$(CHECKS_DIR)/cases/cut_chain.v)
	@if [ "$$(cat $(CHECKS_DIR)/scan_broken/status)" != 0 ] && grep -q '^FAIL chain 0 ' $(CHECKS_DIR)/scan_broken/run.log; then \
	    echo "PASS check-scan fails on a cut chain"; \
	else \
	    echo "FAIL check-scan took a cut chain"; exit 1; \
	fi

# threshold voltage mix
check-vt: placed-netlist
	python3 scripts/check_vt.py $(SYNTH_NETLIST) $(PLACED_NETLIST)

check-vt-routed:
	python3 scripts/check_vt.py $(SYNTH_NETLIST) $(RESULTS_DIR)/6_final.v

check-vt-selftest:
	@status=0; python3 scripts/check_vt.py tests/cases/slvt_over_limit.v || status=$$?; \
	if [ $$status -eq 1 ]; then echo "PASS check-vt fails on a cell list over the limit"; \
	else echo "FAIL check-vt gave exit $$status on a cell list over the limit"; exit 1; fi

# clock insertion, skew and SRAM clock offsets of the routed design
CLOCKS_DIR = $(CHECKS_DIR)/clocks
FINAL_DB = $(RESULTS_DIR)/6_final.odb
FINAL_SPEF = $(RESULTS_DIR)/6_final.spef
CLOCK_TIMEOUT = 600
SRAM_COUNT = 8
CLOCK_MAX_INSERTION ?= 400
CLOCK_MAX_SKEW ?= 150
SRAM_HOLD_ADVANCE ?= 15
SRAM_SETUP_ADVANCE ?= 75
SRAM_GATES ?= 0
CLOCKS_JUDGE = python3 scripts/check_clocks.py --srams $(SRAM_COUNT) --max-insertion $(CLOCK_MAX_INSERTION) \
               --max-skew $(CLOCK_MAX_SKEW) --min-hold-advance $(SRAM_HOLD_ADVANCE) --max-setup-advance $(SRAM_SETUP_ADVANCE) \
               --sram-gates $(SRAM_GATES)

.PHONY: check-clocks check-clocks-selftest

# A session that ends badly leaves its exit in the report, which the judge then fails.
define clocks_run
	@mkdir -p $(1)
	@for file in $(FINAL_DB) $(FINAL_SPEF); do test -f $$file || { echo "FAIL $$file missing"; exit 1; }; done
	@for corner in slow fast; do \
	    rm -f $(1)/$$corner.rpt; \
	    status=0; \
	    CHECK_CORNER=$$corner CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(CONSTRAINTS_DIR)/func.sdc \
	        CHECK_REPORT=$(1)/$$corner.rpt THREADS=$(CHECK_THREADS) \
	        timeout $(CLOCK_TIMEOUT) $(LAYOUT) scripts/check_clocks.tcl > $(1)/$$corner.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ]; then echo "session exit $$status" >> $(1)/$$corner.rpt; fi; \
	done
endef

check-clocks:
	$(call clocks_run,$(CLOCKS_DIR))
	$(CLOCKS_JUDGE) --slow $(CLOCKS_DIR)/slow.rpt --fast $(CLOCKS_DIR)/fast.rpt | tee $(CLOCKS_DIR)/check.log

check-clocks-selftest:
	$(call clocks_run,$(CLOCKS_DIR)/selftest)
	@status=0; $(CLOCKS_JUDGE) --slow $(CLOCKS_DIR)/selftest/slow.rpt --fast $(CLOCKS_DIR)/selftest/fast.rpt \
	    --max-insertion 1 > $(CLOCKS_DIR)/selftest/tight.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL clk insertion slow' $(CLOCKS_DIR)/selftest/tight.log; then \
	    echo "PASS check-clocks fails on an insertion bound of 1 ps"; \
	else \
	    echo "FAIL check-clocks gave exit $$status on an insertion bound of 1 ps"; exit 1; \
	fi
	sed '/^sram /,$$d' $(CLOCKS_DIR)/selftest/fast.rpt > $(CLOCKS_DIR)/selftest/cut.rpt
	@status=0; $(CLOCKS_JUDGE) --slow $(CLOCKS_DIR)/selftest/slow.rpt --fast $(CLOCKS_DIR)/selftest/cut.rpt \
	    > $(CLOCKS_DIR)/selftest/cut.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL report fast' $(CLOCKS_DIR)/selftest/cut.log; then \
	    echo "PASS check-clocks fails on a report cut before its SRAMs"; \
	else \
	    echo "FAIL check-clocks gave exit $$status on a report cut before its SRAMs"; exit 1; \
	fi
	@status=0; $(CLOCKS_JUDGE) --slow $(CLOCKS_DIR)/selftest/slow.rpt --fast $(CLOCKS_DIR)/selftest/fast.rpt \
	    --sram-gates $$(( $(SRAM_GATES) + 1 )) > $(CLOCKS_DIR)/selftest/gates.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL sram gates slow' $(CLOCKS_DIR)/selftest/gates.log; then \
	    echo "PASS check-clocks fails when one SRAM clock gate more is expected than the report holds"; \
	else \
	    echo "FAIL check-clocks gave exit $$status when one SRAM clock gate more was expected"; exit 1; \
	fi

# worst setup and hold slack by pipeline group, on the routed design or, before routing, at placement
GROUPS_STAGE ?= 6_final
.PHONY: path-groups
path-groups:
	GROUPS_DB=$(RESULTS_DIR)/$(GROUPS_STAGE).odb GROUPS_SDC=$(CONSTRAINTS_DIR)/func.sdc \
	    $(if $(filter 6_final,$(GROUPS_STAGE)),GROUPS_SPEF=$(RESULTS_DIR)/6_final.spef) \
	    GROUPS_REPORT=$(RESULTS_DIR)/reports/$(GROUPS_STAGE)_groups.rpt THREADS=$(CHECK_THREADS) \
	    $(LAYOUT) scripts/path_groups.tcl > $(RESULTS_DIR)/$(GROUPS_STAGE)_groups.log 2>&1 \
	    || { tail -n 5 $(RESULTS_DIR)/$(GROUPS_STAGE)_groups.log; exit 1; }
	cat $(RESULTS_DIR)/reports/$(GROUPS_STAGE)_groups.rpt

# worst hold paths at FF into scan inputs, after the clock tree on placement estimates and after
# routing on extracted parasitics, each slack split into data delay, skew, uncertainty and hold time
HOLD_ENDPOINTS ?= u_router.*/SI
HOLD_DIR ?= $(CHECKS_DIR)/hold
.PHONY: hold-scan-inputs
hold-scan-inputs:
	@mkdir -p $(HOLD_DIR)
	@for stage in 4_cts 6_final; do \
	    test -f $(RESULTS_DIR)/$$stage.odb || { echo "FAIL $(RESULTS_DIR)/$$stage.odb missing"; exit 1; }; \
	    parasitics=; \
	    if [ $$stage = 6_final ]; then parasitics=HOLD_SPEF=$(FINAL_SPEF); fi; \
	    env HOLD_DB=$(RESULTS_DIR)/$$stage.odb $$parasitics HOLD_SDC=$(CONSTRAINTS_DIR)/func.sdc HOLD_ENDPOINTS='$(HOLD_ENDPOINTS)' \
	        HOLD_EXPANDED=3 HOLD_REPORT=$(HOLD_DIR)/$$stage.rpt THREADS=$(CHECK_THREADS) \
	        $(LAYOUT) scripts/hold_scan_inputs.tcl > $(HOLD_DIR)/$$stage.log 2>&1 || true; \
	    grep -q '^hold report written' $(HOLD_DIR)/$$stage.log \
	        || { tail -n 5 $(HOLD_DIR)/$$stage.log; echo "FAIL hold report of $$stage not finished"; exit 1; }; \
	done
	python3 scripts/compare_hold.py $(HOLD_DIR)/4_cts.rpt $(HOLD_DIR)/6_final.rpt | tee $(HOLD_DIR)/compare.txt

# standard cells of a routed design, with its flops, buffers, inverters, hold buffers and clock gates
COUNT_STAGE ?= 6_final
.PHONY: cell-count
cell-count:
	COUNT_DB=$(RESULTS_DIR)/$(COUNT_STAGE).odb THREADS=$(CHECK_THREADS) $(LAYOUT) scripts/cell_count.tcl \
	    > $(RESULTS_DIR)/$(COUNT_STAGE)_cells.log 2>&1 || { tail -n 3 $(RESULTS_DIR)/$(COUNT_STAGE)_cells.log; exit 1; }
	grep -E '^(standard cells|hold buffers|[A-Z0-9]+ +[0-9]+ cells)' $(RESULTS_DIR)/$(COUNT_STAGE)_cells.log

# Cycle counts of the table clear at the ports, checked against the interface (section Registers):
# ready after the core reset and after a TABLE_CLEAR, with nothing in flight, a result waiting and a
# learn response waiting. Each count is printed as a FIGURE line, and one that differs from the
# interface's is a BENCH FAIL.
CLEAR_BENCH = tests/unit/cid_matcher_clear_cycles_tb.sv
CLEAR_BENCH_MODELS = sim/$(SRAM_MACRO).v tests/unit/ICGx1_ASAP7_75t_R.sv
CLEAR_CASE = tests/cases/clear_settle_skipped.patch
CLEAR_CASE_FAILURE = BENCH FAIL idle_clear_low_edges 261, the interface gives 263

# copy of the RTL with a case's patch, which must apply without fuzz and change the RTL
define case_copy
	rm -rf $(1) && mkdir -p $(1)
	cp --parents $(RTL_FILES) $(1)/
	patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $(2) > $(1)/patch.log 2>&1 \
	    || { cat $(1)/patch.log; echo "FAIL $(2) does not apply"; exit 1; }
	@! diff -rq rtl $(1)/rtl > /dev/null || { echo "FAIL $(2) leaves the RTL unchanged"; exit 1; }
endef

define clear_bench_run
	@mkdir -p $(1)
	cd $(1) && { $(SIMULATE) --top cid_matcher_clear_cycles_tb $(abspath $(CLEAR_BENCH_MODELS) $(2) $(CLEAR_BENCH)) > run.log 2>&1 || true; }; \
	grep -E '^(FIGURE|BENCH)' run.log
endef

clear-cycles:
	$(call clear_bench_run,$(CHECKS_DIR)/clear_cycles,$(RTL_FILES))
	@if tail -n 1 $(CHECKS_DIR)/clear_cycles/run.log | grep -q '^BENCH PASS' && \
	    ! grep -q '^BENCH FAIL' $(CHECKS_DIR)/clear_cycles/run.log; then \
	    echo "PASS clear-cycles: the table clear's counts are the interface's"; \
	else \
	    echo "FAIL clear-cycles, see $(CHECKS_DIR)/clear_cycles/run.log"; exit 1; \
	fi

# The bench on a clear that starts without its two settle cycles must fail on the count of a
# clear that waits for nothing.
clear-cycles-selftest:
	$(call case_copy,$(CHECKS_DIR)/clear_cycles_selftest/copy,$(CLEAR_CASE))
	$(call clear_bench_run,$(CHECKS_DIR)/clear_cycles_selftest/run,$(addprefix $(CHECKS_DIR)/clear_cycles_selftest/copy/,$(RTL_FILES)))
	@if grep -qF '$(CLEAR_CASE_FAILURE)' $(CHECKS_DIR)/clear_cycles_selftest/run/run.log && \
	    ! tail -n 1 $(CHECKS_DIR)/clear_cycles_selftest/run/run.log | grep -q '^BENCH PASS'; then \
	    echo "PASS clear-cycles fails on $(CLEAR_CASE)"; \
	else \
	    echo "FAIL clear-cycles took $(CLEAR_CASE), see $(CHECKS_DIR)/clear_cycles_selftest/run/run.log"; exit 1; \
	fi
