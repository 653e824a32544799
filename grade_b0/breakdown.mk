# where a level's power and area go, from its build folder and its recorded sign-off run folder;
# a stepping with RTL, bench, constraints or limits of its own names them as well
BREAKDOWN_BUILD ?=
BREAKDOWN_SIGNOFF ?=
BREAKDOWN_RTL ?= $(RTL_FILES)
BREAKDOWN_BENCH ?= tb/cid_matcher_tb.sv
BREAKDOWN_SDC ?= constraints/cid_matcher_1200/func.sdc
BREAKDOWN_LIMITS ?= signoff/cid_matcher_1200.limits.toml
BREAKDOWN_PERIOD ?= 0.833
BREAKDOWN_THREADS ?= 4
BREAKDOWN_DIR ?= build/breakdown/$(notdir $(abspath $(BREAKDOWN_BUILD)))

BREAKDOWN_CELLS = $(abspath $(BREAKDOWN_DIR)/checks/cells)
BREAKDOWN_MODELS = $(abspath sim/$(SRAM_MACRO).v) \
                   $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,R L SL,$(BREAKDOWN_CELLS)/$(group)_$(vt).v))
BREAKDOWN_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
BREAKDOWN_WORKLOAD = +test=workload +period_ns=$(BREAKDOWN_PERIOD)
BREAKDOWN_SCOPE = cid_matcher_tb/dut
BREAKDOWN_POWER = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(BREAKDOWN_THREADS) POWER_DB=$(BREAKDOWN_BUILD)/6_final.odb \
                  POWER_SDC=$(BREAKDOWN_SDC)

.PHONY: breakdown breakdown-inputs breakdown-cells breakdown-busy breakdown-power breakdown-selftest

breakdown: breakdown-cells breakdown-busy breakdown-power

breakdown-inputs:
	@test -n "$(BREAKDOWN_BUILD)" -a -n "$(BREAKDOWN_SIGNOFF)" || { echo "FAIL BREAKDOWN_BUILD and BREAKDOWN_SIGNOFF must be given"; exit 1; }
	@for file in $(addprefix $(BREAKDOWN_BUILD)/,synth.v 3_place.odb 4_cts.odb 6_final.odb 6_final.def 6_final.v 6_final.spef) \
	             $(addprefix $(BREAKDOWN_SIGNOFF)/,report.json power/instances.tsv activity/activity.tcl parasitics/TT.spef) \
	             $(BREAKDOWN_RTL) $(BREAKDOWN_BENCH) $(BREAKDOWN_SDC) $(BREAKDOWN_LIMITS); do \
	    test -s $$file || { echo "FAIL $$file missing"; exit 1; }; \
	done
	$(MAKE) --no-print-directory cell-models CHECKS_DIR=$(BREAKDOWN_DIR)/checks

# routed cells and area by kind, with the buffers charged to their synthesized nets
breakdown-cells: breakdown-inputs
	@mkdir -p $(BREAKDOWN_DIR)/cells
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(BREAKDOWN_THREADS) DESIGN_NAME=$(DESIGN_NAME) DUMP_NETLIST=$(BREAKDOWN_BUILD)/synth.v \
	    DUMP_OUT=$(BREAKDOWN_DIR)/cells/synth.dump $(LAYOUT) scripts/dump_cells.tcl > $(BREAKDOWN_DIR)/cells/synth.log 2>&1
	for stage in 3_place 4_cts 6_final; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(BREAKDOWN_THREADS) DUMP_DB=$(BREAKDOWN_BUILD)/$$stage.odb \
	        DUMP_OUT=$(BREAKDOWN_DIR)/cells/$$stage.dump $(LAYOUT) scripts/dump_cells.tcl > $(BREAKDOWN_DIR)/cells/$$stage.log 2>&1; \
	done
	$(PYTHON_EXE) scripts/routed_cells.py $(BREAKDOWN_DIR)/cells/synth.dump $(BREAKDOWN_DIR)/cells/6_final.dump \
	    --def $(BREAKDOWN_BUILD)/6_final.def --lef $(BREAKDOWN_LEF) \
	    --stages $(BREAKDOWN_DIR)/cells/3_place.dump $(BREAKDOWN_DIR)/cells/4_cts.dump > $(BREAKDOWN_DIR)/cells.txt
	cat $(BREAKDOWN_DIR)/cells.txt

# the banks' busy cycles over the workload and its measured span, on the RTL
breakdown-busy: breakdown-inputs
	@mkdir -p $(BREAKDOWN_DIR)/rtl
	cd $(BREAKDOWN_DIR)/rtl && $(SIMULATE) --top cid_matcher_tb $(abspath $(BREAKDOWN_BENCH)) $(BREAKDOWN_MODELS) \
	    $(abspath $(BREAKDOWN_RTL) tests/power/workload_window.sv tests/power/bank_busy.sv) $(BREAKDOWN_WORKLOAD) > run.log 2>&1
	$(PYTHON_EXE) scripts/workload_span.py $(BREAKDOWN_DIR)/rtl/run.log | tee $(BREAKDOWN_DIR)/busy.txt

# The routed netlist runs the workload with the SRAM model in two states, as in the sign-off's
# two-state activity run, where each unknown that the model assigns between accesses becomes one
# drawn value. In four states its read data and the logic that they feed stay unknown then, and
# count no transitions; that run is kept beside the others for comparison.
BREAKDOWN_NETLIST = $(SIMULATE_GATES) --top cid_matcher_tb $(abspath $(BREAKDOWN_BENCH)) $(BREAKDOWN_MODELS) \
                    $(abspath $(BREAKDOWN_BUILD)/6_final.v tests/power/workload_window.sv) $(BREAKDOWN_WORKLOAD)
BREAKDOWN_TWO_STATE = $(call SIMULATE_TWO_STATE,$(SRAM_MACRO))

breakdown-power: breakdown-busy
	@mkdir -p $(BREAKDOWN_DIR)/netlist
	cd $(BREAKDOWN_DIR)/netlist && $(BREAKDOWN_NETLIST) $(BREAKDOWN_TWO_STATE) \
	    $(call SIMULATE_ACTIVITY,run.saif,cid_matcher_tb.dut) > run.log 2>&1
	cd $(BREAKDOWN_DIR)/netlist && $(BREAKDOWN_NETLIST) $(BREAKDOWN_TWO_STATE) +window_stop \
	    $(call SIMULATE_ACTIVITY,span.saif,cid_matcher_tb.dut,$$(sed -n 's/^WINDOW .* from_ns \([0-9]*\)\.\([0-9]\{3\}\).*/\1\2/p' run.log)) > span.log 2>&1
	cd $(BREAKDOWN_DIR)/netlist && $(BREAKDOWN_NETLIST) $(call SIMULATE_ACTIVITY,four_state.saif,cid_matcher_tb.dut) > four_state.log 2>&1
	$(PYTHON_EXE) scripts/workload_span.py $(BREAKDOWN_DIR)/rtl/run.log $(addprefix --same $(BREAKDOWN_DIR)/netlist/,run.log four_state.log) \
	    --show $(BREAKDOWN_DIR)/netlist/span.log | tee $(BREAKDOWN_DIR)/spans.txt
	for run in run span four_state; do \
	    $(PYTHON_EXE) scripts/saif_nets.py $(BREAKDOWN_DIR)/netlist/$$run.saif $(BREAKDOWN_DIR)/netlist/$$run.nets --scope $(BREAKDOWN_SCOPE) && \
	    $(BREAKDOWN_POWER) POWER_SPEF=$(BREAKDOWN_SIGNOFF)/parasitics/TT.spef POWER_NETS=$(BREAKDOWN_DIR)/netlist/$$run.nets \
	        $(LAYOUT) scripts/power_window.tcl > $(BREAKDOWN_DIR)/netlist/$$run.power.log 2>&1 || exit 1; \
	done
	$(BREAKDOWN_POWER) POWER_SPEF=$(BREAKDOWN_BUILD)/6_final.spef POWER_NETS=$(BREAKDOWN_DIR)/netlist/run.nets \
	    $(LAYOUT) scripts/power_window.tcl > $(BREAKDOWN_DIR)/netlist/run_flow_spef.power.log 2>&1
	$(PYTHON_EXE) scripts/power_groups.py $(BREAKDOWN_SIGNOFF) --lib $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib --limits $(BREAKDOWN_LIMITS) \
	    $(foreach run,run span run_flow_spef four_state,--run $(run) $(BREAKDOWN_DIR)/netlist/$(run).power.log) > $(BREAKDOWN_DIR)/power.txt
	cat $(BREAKDOWN_DIR)/power.txt

# Each script of the breakdown fails on a broken copy of its input, read from a finished breakdown.
BREAKDOWN_SELFTEST = $(BREAKDOWN_DIR)/selftest

define breakdown_must_fail
	@if $(2) > $(BREAKDOWN_SELFTEST)/$(1).log 2>&1; then \
	    echo "FAIL $(1) passed on a broken input"; exit 1; \
	elif grep -q "$(3)" $(BREAKDOWN_SELFTEST)/$(1).log; then \
	    echo "PASS $(1) fails on a broken input: $(3)"; \
	else \
	    echo "FAIL $(1) failed without the expected message"; tail -n 3 $(BREAKDOWN_SELFTEST)/$(1).log; exit 1; \
	fi
endef

breakdown-selftest: breakdown-inputs
	@for file in cells/synth.dump cells/6_final.dump netlist/span.saif netlist/span.nets rtl/run.log; do \
	    test -s $(BREAKDOWN_DIR)/$$file || { echo "FAIL $(BREAKDOWN_DIR)/$$file missing: run make breakdown first"; exit 1; }; \
	done
	@rm -rf $(BREAKDOWN_SELFTEST) && mkdir -p $(BREAKDOWN_SELFTEST)/signoff/power

	sed '0,/^cell /s/^cell \([^ ]*\) .*/cell \1/' $(BREAKDOWN_DIR)/cells/6_final.dump > $(BREAKDOWN_SELFTEST)/short_line.dump
	$(call breakdown_must_fail,routed_cells,$(PYTHON_EXE) scripts/routed_cells.py $(BREAKDOWN_DIR)/cells/synth.dump \
	    $(BREAKDOWN_SELFTEST)/short_line.dump --def $(BREAKDOWN_BUILD)/6_final.def --lef $(BREAKDOWN_LEF),line not understood)
	sed '0,/^cell load_slew/{/^cell load_slew/d}' $(BREAKDOWN_DIR)/cells/6_final.dump > $(BREAKDOWN_SELFTEST)/lost_cell.dump
	$(call breakdown_must_fail,routed_cells_count,$(PYTHON_EXE) scripts/routed_cells.py $(BREAKDOWN_DIR)/cells/synth.dump \
	    $(BREAKDOWN_SELFTEST)/lost_cell.dump --def $(BREAKDOWN_BUILD)/6_final.def --lef $(BREAKDOWN_LEF),do not add up)

	sed '20a (IG)' $(BREAKDOWN_DIR)/netlist/span.saif > $(BREAKDOWN_SELFTEST)/unknown_line.saif
	$(call breakdown_must_fail,saif_nets,$(PYTHON_EXE) scripts/saif_nets.py $(BREAKDOWN_SELFTEST)/unknown_line.saif \
	    $(BREAKDOWN_SELFTEST)/unknown_line.nets --scope $(BREAKDOWN_SCOPE),not understood)

	sed '1s/.*/duration 1/' $(BREAKDOWN_DIR)/netlist/span.nets > $(BREAKDOWN_SELFTEST)/no_duration.nets
	$(call breakdown_must_fail,power_window,$(BREAKDOWN_POWER) POWER_SPEF=$(BREAKDOWN_BUILD)/6_final.spef \
	    POWER_NETS=$(BREAKDOWN_SELFTEST)/no_duration.nets \
	    $(LAYOUT) scripts/power_window.tcl,first line is not the duration)

	cp $(BREAKDOWN_SIGNOFF)/report.json $(BREAKDOWN_SELFTEST)/signoff/
	cp $(BREAKDOWN_SIGNOFF)/power/instances.tsv $(BREAKDOWN_SELFTEST)/signoff/power/
	$(call breakdown_must_fail,power_groups,$(PYTHON_EXE) scripts/power_groups.py $(BREAKDOWN_SELFTEST)/signoff \
	    --lib $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib --limits $(BREAKDOWN_LIMITS),activity.tcl missing)

	cd $(BREAKDOWN_SELFTEST) && $(SIMULATE) --top cid_matcher_tb $(abspath $(BREAKDOWN_BENCH)) $(BREAKDOWN_MODELS) \
	    $(abspath $(BREAKDOWN_RTL) tests/power/workload_window.sv tests/power/bank_busy.sv) +test=lookup \
	    +period_ns=$(BREAKDOWN_PERIOD) > lookup.run.log 2>&1
	$(call breakdown_must_fail,workload_span,$(PYTHON_EXE) scripts/workload_span.py $(BREAKDOWN_SELFTEST)/lookup.run.log,not a workload run)
