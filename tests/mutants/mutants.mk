include tools/mutants.mk

MUTANTS_DIR = $(CHECKS_DIR)/mutants
RELEASED_NETLIST = $(MUTANTS_DIR)/released/synth/synth.v
EQUIV_MUTANTS = 29 98 109
MUTANT_BUDGET ?= 900
MUTANT_SELFTEST = 105

.PHONY: equiv-released equiv-mutants equiv-mutants-selftest test-mutants

# The released RTL against its own synthesis, proved as make equiv proves the placed netlist.
# Each mutant's netlist is then compared with this netlist, because a proof from the released RTL
# straight to a mutant's netlist gave no answer within 300 s even for mutant 105.
equiv-released: PLACED_NETLIST = $(RELEASED_NETLIST)
equiv-released: SYNTH_NETLIST = $(RELEASED_NETLIST)
equiv-released:
	$(call equiv_run,mutants/released,$(EQUIV_BUDGET))
	@cd $$(realpath $(MUTANTS_DIR)/released) && status=0 && { $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; }; \
	tail -n 1 run.log; \
	if [ $$status -eq 0 ]; then echo "PASS equiv-released: synthesized netlist equal to the RTL"; \
	else echo "FAIL equiv-released: exit $$status, see $(MUTANTS_DIR)/released/run.log"; exit 1; fi

# copy of the RTL with one mutant's patch
define mutant_copy
	$(call case_copy,$(1),tests/cases/mutant_$(2).patch)
endef

# The status and the seconds of the proof are left in the mutant's folder for the summary.
define mutant_proof
	$(call mutant_copy,$(MUTANTS_DIR)/$(1),$(1))
	@mkdir -p $(MUTANTS_DIR)/$(1)/in
	$(EQUIV_SYNTHESIZE) $(MUTANTS_DIR)/$(1)/synth $(CLASSES) $(addprefix $(MUTANTS_DIR)/$(1)/,$(RTL_FILES)) \
	    > $(MUTANTS_DIR)/$(1)/synth.log 2>&1 || { tail -n 5 $(MUTANTS_DIR)/$(1)/synth.log; echo "FAIL mutant $(1) not synthesized"; exit 1; }
	@! cmp -s $(MUTANTS_DIR)/$(1)/synth/synth.v $(RELEASED_NETLIST) || { echo "FAIL mutant $(1) gave the released netlist"; exit 1; }
	cp $(RELEASED_NETLIST) $(MUTANTS_DIR)/$(1)/in/released.v
	cp $(MUTANTS_DIR)/$(1)/synth/synth.v $(MUTANTS_DIR)/$(1)/in/mutant.v
	sed -e "s#@BUDGET@#$(2)#" -e "s#@LIBRARIES@#$(EQUIV_LIB_LIST)#" $(MUTANT_JOB) > $(MUTANTS_DIR)/$(1)/job.yaml
	@cd $$(realpath $(MUTANTS_DIR)/$(1)) && status=0 && start=$$(date +%s) && \
	{ $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; }; \
	echo $$status > status; echo $$(( $$(date +%s) - start )) > seconds; tail -n 1 run.log
endef

# Every mutant is tried, and the last line counts them. Only an exit of 0 is a proof: no answer
# within the budget fails as a difference does.
equiv-mutants: equiv-released
	@proved=0; failed=0; \
	for number in $(EQUIV_MUTANTS); do \
	    rm -f $(MUTANTS_DIR)/$$number/status; \
	    $(MAKE) --no-print-directory equiv-mutant-$$number || true; \
	    status=$$(cat $(MUTANTS_DIR)/$$number/status 2>/dev/null || echo none); \
	    seconds=$$(cat $(MUTANTS_DIR)/$$number/seconds 2>/dev/null || echo 0); \
	    if [ "$$status" = 0 ]; then \
	        echo "PASS mutant $$number equal to the released RTL ($$seconds s)"; proved=$$((proved + 1)); \
	    else \
	        echo "FAIL mutant $$number not proved, exit $$status ($$seconds s), see $(MUTANTS_DIR)/$$number/run.log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$proved proved, $$failed not proved"; \
	test $$failed -eq 0

equiv-mutant-%: FORCE
	@test -f $(RELEASED_NETLIST) || { echo "FAIL $(RELEASED_NETLIST) missing, run equiv-released"; exit 1; }
	$(call mutant_proof,$*,$(MUTANT_BUDGET))

# Mutant 105 changes the read data port a few cycles after reset, so the
# checker must answer with the difference, not run out of time.
equiv-mutants-selftest: equiv-released
	$(call mutant_proof,$(MUTANT_SELFTEST),300)
	@status=$$(cat $(MUTANTS_DIR)/$(MUTANT_SELFTEST)/status); \
	if [ $$status -eq 1 ]; then echo "PASS equiv-mutants finds the difference of mutant $(MUTANT_SELFTEST)"; \
	else echo "FAIL equiv-mutants gave exit $$status on mutant $(MUTANT_SELFTEST)"; exit 1; fi

# SRAM enables of every bank, on the released RTL and on mutant 109
SRAM_BENCH = tests/unit/cid_matcher_sram_tb.sv
SRAM_BENCH_MODELS = sim/fakeram_256x128.v tests/unit/ICGx1_ASAP7_75t_R.sv

define sram_bench_run
	@mkdir -p $(1)
	cd $(1) && { $(SIMULATE) --top cid_matcher_sram_tb $(abspath $(2) $(SRAM_BENCH_MODELS) $(SRAM_BENCH)) > run.log 2>&1 || true; }; \
	grep '^BENCH' run.log | head -n 3
endef

test-mutants:
	$(call mutant_copy,$(MUTANTS_DIR)/bench_109,109)
	$(call sram_bench_run,$(MUTANTS_DIR)/bench_released,$(RTL_FILES))
	$(call sram_bench_run,$(MUTANTS_DIR)/bench_109/run,$(addprefix $(MUTANTS_DIR)/bench_109/,$(RTL_FILES)))
	@if tail -n 1 $(MUTANTS_DIR)/bench_released/run.log | grep -q '^BENCH PASS'; then \
	    echo "PASS cid_matcher_sram_tb on the released RTL"; \
	else \
	    echo "FAIL cid_matcher_sram_tb on the released RTL, see $(MUTANTS_DIR)/bench_released/run.log"; exit 1; \
	fi
	@if grep -q '^BENCH FAIL bank 5 SRAM enabled cycles in 300 idle cycles' $(MUTANTS_DIR)/bench_109/run/run.log; then \
	    echo "PASS cid_matcher_sram_tb catches mutant 109"; \
	else \
	    echo "FAIL cid_matcher_sram_tb took mutant 109"; exit 1; \
	fi
