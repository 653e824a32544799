RESOLVER_BENCH = tests/unit/cid_matcher_resolver_tb.sv
RESOLVER_BENCH_MODELS = sim/fakeram_256x128.v tests/unit/ICGx1_ASAP7_75t_R.sv
RESOLVER_BENCH_DIR = $(CHECKS_DIR)/mutant_27
RESOLVER_BENCH_FAILURE = BENCH FAIL result .* length 8, handle 0x1000., expected hit 1, length 16, handle 0x3000.

.PHONY: test-mutant-27

define resolver_bench_run
	@mkdir -p $(1)
	cd $(1) && { $(SIMULATE) --top cid_matcher_resolver_tb $(abspath $(2) $(RESOLVER_BENCH_MODELS) $(RESOLVER_BENCH)) > run.log 2>&1 || true; }; \
	grep '^BENCH' run.log | head -n 5
endef

# The mutant must fail on the class 3 result that it drops, not on any other check.
test-mutant-27:
	$(call mutant_copy,$(RESOLVER_BENCH_DIR)/copy,27)
	$(call resolver_bench_run,$(RESOLVER_BENCH_DIR)/released,$(RTL_FILES))
	$(call resolver_bench_run,$(RESOLVER_BENCH_DIR)/mutant,$(addprefix $(RESOLVER_BENCH_DIR)/copy/,$(RTL_FILES)))
	@if tail -n 1 $(RESOLVER_BENCH_DIR)/released/run.log | grep -q '^BENCH PASS'; then \
	    echo "PASS cid_matcher_resolver_tb on the released RTL"; \
	else \
	    echo "FAIL cid_matcher_resolver_tb on the released RTL, see $(RESOLVER_BENCH_DIR)/released/run.log"; exit 1; \
	fi
	@if grep -q '$(RESOLVER_BENCH_FAILURE)' $(RESOLVER_BENCH_DIR)/mutant/run.log && \
	    ! grep '^BENCH FAIL' $(RESOLVER_BENCH_DIR)/mutant/run.log | grep -v '$(RESOLVER_BENCH_FAILURE)' | grep -qv '^BENCH FAIL [0-9]* errors'; then \
	    echo "PASS cid_matcher_resolver_tb catches mutant 27"; \
	else \
	    echo "FAIL cid_matcher_resolver_tb took mutant 27, see $(RESOLVER_BENCH_DIR)/mutant/run.log"; exit 1; \
	fi
