include tools/eco.mk

A0_DIR ?= $(RESULTS_DIR)
B0_DIR ?= build/$(DESIGN_NAME)_b0
export A0_DIR B0_DIR

# The steps aim inside B0's limits by what routing the changed nets again was seen to move the figures.
export B0_SLEW_TARGET ?= 85
export B0_HOLD_TARGET ?= 2
export B0_SETUP_TARGET ?= 0
export B0_BUFFER ?= BUFx4_ASAP7_75t_R
export B0_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

B0_INPUTS = eco/load.tcl eco/spef_without.py eco/func.sdc flow/corners.tcl $(CONSTRAINTS) $(SETTINGS)
B0_STEPS = 7_1_slew 7_2_hold 7_3_setup 7_4_route
B0_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
          --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
B0_SIGNOFF = signoff run signoff/$(DESIGN_NAME)_b0.toml -D a0=$(A0_DIR) -D b0=$(B0_DIR)

.PHONY: b0 b0-gds b0-needs equiv-b0 equiv-b0-selftest equiv-b0-rtl check-disturbance check-disturbance-selftest \
        check-hold-buffers check-hold-buffers-selftest

b0: $(B0_DIR)/6_final.def $(B0_DIR)/6_final.spef $(B0_DIR)/reports/6_final_summary.rpt $(B0_DIR)/b0_record.json
b0-gds: $(B0_DIR)/6_final.gds

# The ECO times A0 and B0 on parasitics from OpenROAD's extraction with the kit's via resistances,
# as the sign-off extracts them. The flow's own extraction read 80.1 ps on a pin where the sign-off
# read 88.3 ps, which would leave the transition target no margin.
EXTRACT = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit eco/extract.tcl

$(B0_DIR)/a0.spef: $(A0_DIR)/6_final.def eco/extract.tcl
	@mkdir -p $(B0_DIR)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT) 2>&1 | tee $(B0_DIR)/a0_extract.log

# what B0 asks of a routed A0
b0-needs: $(A0_DIR)/6_final.def $(B0_DIR)/a0.spef
	rm -f $(B0_DIR)/b0_needs.rpt.new
	for mode in func scan_shift; do \
	    MEASURE_MODE=$$mode MEASURE_REPORT=$(B0_DIR)/b0_needs.rpt.new MEASURE_SPEF=$(B0_DIR)/a0.spef \
	        $(LAYOUT) eco/measure.tcl > $(B0_DIR)/b0_needs_$$mode.log 2>&1 \
	        || { tail -n 5 $(B0_DIR)/b0_needs_$$mode.log; echo "FAIL measure $$mode"; exit 1; }; \
	done
	mv $(B0_DIR)/b0_needs.rpt.new $(B0_DIR)/b0_needs.rpt
	cat $(B0_DIR)/b0_needs.rpt

# ECO steps, each on the database of the one before
$(B0_DIR)/7_1_slew.stamp: $(B0_DIR)/a0.spef FORCE
	$(call stamp,$(B0_SLEW_TARGET) $(B0_BUFFER),$(A0_DIR)/6_final.odb $(B0_DIR)/a0.spef eco/slew.tcl $(B0_INPUTS))

$(B0_DIR)/7_1_slew.odb: $(B0_DIR)/7_1_slew.stamp $(A0_DIR)/6_final.def $(B0_DIR)/a0.spef
	$(LAYOUT) eco/slew.tcl 2>&1 | tee $(B0_DIR)/7_1_slew.log

$(B0_DIR)/7_2_hold.stamp: $(B0_DIR)/7_1_slew.odb FORCE
	$(call stamp,$(B0_HOLD_TARGET) $(B0_SETUP_TARGET) $(B0_DELAY_CELLS),$(B0_DIR)/7_1_slew.odb eco/hold.tcl $(B0_INPUTS))

$(B0_DIR)/7_2_hold.odb: $(B0_DIR)/7_2_hold.stamp $(B0_DIR)/7_1_slew.odb
	$(LAYOUT) eco/hold.tcl 2>&1 | tee $(B0_DIR)/7_2_hold.log

$(B0_DIR)/7_3_setup.stamp: $(B0_DIR)/7_2_hold.odb FORCE
	$(call stamp,$(B0_SETUP_TARGET),$(B0_DIR)/7_2_hold.odb eco/setup.tcl $(B0_INPUTS))

$(B0_DIR)/7_3_setup.odb: $(B0_DIR)/7_3_setup.stamp $(B0_DIR)/7_2_hold.odb
	$(LAYOUT) eco/setup.tcl 2>&1 | tee $(B0_DIR)/7_3_setup.log

$(B0_DIR)/7_4_route.stamp: $(B0_DIR)/7_3_setup.odb FORCE
	$(call stamp,,$(B0_DIR)/7_3_setup.odb eco/route.tcl $(B0_INPUTS))

$(B0_DIR)/7_4_route.odb: $(B0_DIR)/7_4_route.stamp $(B0_DIR)/7_3_setup.odb
	$(LAYOUT) eco/route.tcl 2>&1 | tee $(B0_DIR)/7_4_route.log

$(B0_DIR)/6_final.stamp: $(B0_DIR)/7_4_route.odb FORCE
	$(call stamp,,$(B0_DIR)/7_4_route.odb eco/final.tcl $(B0_INPUTS))

$(B0_DIR)/6_final.def: $(B0_DIR)/6_final.stamp $(B0_DIR)/7_4_route.odb
	$(LAYOUT) eco/final.tcl 2>&1 | tee $(B0_DIR)/6_final.log

$(B0_DIR)/6_final.spef: $(B0_DIR)/6_final.def eco/extract.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT) 2>&1 | tee $(B0_DIR)/6_extract.log

$(B0_DIR)/reports/6_final_summary.rpt: $(B0_DIR)/6_final.spef eco/report.tcl eco/func.sdc
	$(LAYOUT) eco/report.tcl 2>&1 | tee $(B0_DIR)/6_report.log

# cells added, resized and moved against A0, and the hold buffers' area
# and the whole ECO's log
$(B0_DIR)/b0_record.json: $(B0_DIR)/6_final.def $(B0_DIR)/reports/6_final_summary.rpt eco/record.py
	python3 eco/record.py $(A0_DIR)/6_final.def $< $(B0_LEFS) \
	    $(foreach step,$(B0_STEPS),--changes $(B0_DIR)/$(step).changes) --output $@ | tee $(B0_DIR)/b0_record.log
	cat $(B0_DIR)/a0_extract.log $(foreach step,$(B0_STEPS),$(B0_DIR)/$(step).log) $(B0_DIR)/6_final.log \
	    $(B0_DIR)/6_extract.log $(B0_DIR)/6_report.log $(B0_DIR)/b0_record.log > $(B0_DIR)/b0_eco.log

$(B0_DIR)/6_final.gds: $(B0_DIR)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ 2>&1 | tee $(B0_DIR)/6_gds.log

# disturbance limit: the sign-off's goal on the frozen figures
B0_CHECKS = $(CHECKS_DIR)/b0
B0_SIGNOFF_REPORT ?= build/signoff/$(DESIGN_NAME)_b0/report.json

# The goal is read from B0's whole sign-off run, which make signoff runs just before this step. A run
# of frozen, placement and goals alone ends in SIGNOFF FAIL, because the goals on bench figures have
# nothing to read there.
check-disturbance:
	python3 scripts/report_item.py $(B0_SIGNOFF_REPORT) goals:b0_disturbed_pct --newer-than $(B0_DIR)/6_final.def

# One in ten of the copy's plainly placed standard cells is moved by one site, which takes it well
# over the 5% limit. The partial run's own verdict is a failure, so only the goal's item is printed.
B0_DISTURBED = $(B0_CHECKS)/cases/disturbed

check-disturbance-selftest:
	@mkdir -p $(B0_DISTURBED)
	python3 scripts/move_cells.py $(B0_DIR)/6_final.def $(B0_DISTURBED)/6_final.def --every 10
	ln -sf $(abspath $(B0_DIR)/6_final.gds) $(B0_DISTURBED)/6_final.gds
	signoff run signoff/$(DESIGN_NAME)_b0.toml -D a0=$(A0_DIR) -D b0=$(B0_DISTURBED) --only frozen,placement,goals \
	    --out $(B0_CHECKS)/disturbed -j $(CHECK_THREADS) > $(B0_CHECKS)/disturbed.log 2>&1 || true
	python3 scripts/report_item.py $(B0_CHECKS)/disturbed/report.json goals:b0_disturbed_pct --expect fail \
	    --newer-than $(B0_DISTURBED)/6_final.def

# hold buffers' share of the standard-cell area
check-hold-buffers:
	python3 scripts/check_hold_buffers.py $(B0_DIR)/6_final.def $(B0_LEFS)

check-hold-buffers-selftest:
	@mkdir -p $(B0_CHECKS)
	@status=0; python3 scripts/check_hold_buffers.py tests/cases/hold_buffers_over.def $(B0_LEFS) \
	    > $(B0_CHECKS)/hold_buffers_over.log || status=$$?; \
	cat $(B0_CHECKS)/hold_buffers_over.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL hold_buffers' $(B0_CHECKS)/hold_buffers_over.log; then \
	    echo "PASS check-hold-buffers fails on hold buffers over 8% of the cell area"; \
	else \
	    echo "FAIL check-hold-buffers gave exit $$status on hold buffers over 8% of the cell area"; exit 1; \
	fi

# Equivalence of B0's final netlist with A0's, register by register, and then with the RTL. A layout
# whose RTL has changed since is proved against A0's netlist alone (B0_EQUIV_RTL=0).
B0_EQUIV_RTL ?= 1

define equiv_b0_run
	@mkdir -p $(B0_CHECKS)/$(1)/in
	@for file in $(A0_DIR)/6_final.v $(B0_DIR)/6_final.v; do test -f $$file || { echo "FAIL $$file missing"; exit 1; }; done
	cp $(A0_DIR)/6_final.v $(B0_CHECKS)/$(1)/in/a0.v
	cp $(B0_DIR)/6_final.v $(B0_CHECKS)/$(1)/in/b0.v
	sed -e "s#@BUDGET@#$(2)#" -e "s#@LIBRARIES@#$(EQUIV_LIB_LIST)#" $(EQUIV_B0_JOB) > $(B0_CHECKS)/$(1)/job.yaml
endef

equiv-b0:
	$(call equiv_b0_run,equiv,$(EQUIV_BUDGET))
	@cd $$(realpath $(B0_CHECKS)/equiv) && status=0 && { $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; }; \
	tail -n 1 run.log; \
	if [ $$status -eq 0 ]; then echo "PASS equiv-b0: B0's final netlist equal to A0's"; \
	else echo "FAIL equiv-b0: exit $$status, see $(B0_CHECKS)/equiv/run.log"; exit 1; fi
	$(if $(filter 1,$(B0_EQUIV_RTL)),$(MAKE) --no-print-directory equiv-b0-rtl)

# the same gate swap as in equiv-selftest, here in B0's netlist
equiv-b0-selftest:
	$(call equiv_b0_run,equiv_broken,300)
	python3 scripts/break_netlist.py $(B0_CHECKS)/equiv_broken/in/b0.v $(B0_CHECKS)/equiv_broken/in/b0.v \
	    --swap AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R --feeding 'u_learn\.response'
	@cd $$(realpath $(B0_CHECKS)/equiv_broken) && status=0 && { $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; }; \
	tail -n 1 run.log; \
	if [ $$status -eq 1 ]; then echo "PASS equiv-b0 finds the difference of an OR for an AND"; \
	else echo "FAIL equiv-b0 gave exit $$status on a netlist with an OR for an AND"; exit 1; fi

# the same proof as of the placed netlist
equiv-b0-rtl: PLACED_NETLIST = $(B0_DIR)/6_final.v
equiv-b0-rtl: SYNTH_NETLIST = $(A0_DIR)/synth.v
equiv-b0-rtl:
	$(call equiv_run,b0/equiv_rtl,$(EQUIV_BUDGET))
	@cd $$(realpath $(CHECKS_DIR)/b0/equiv_rtl) && status=0 && { $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; }; \
	tail -n 3 run.log; \
	if [ $$status -eq 0 ]; then echo "PASS equiv-b0-rtl: B0's final netlist equal to the RTL"; \
	else echo "FAIL equiv-b0-rtl: exit $$status, see $(CHECKS_DIR)/b0/equiv_rtl/run.log"; exit 1; fi
