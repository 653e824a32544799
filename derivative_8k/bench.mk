DERIVATIVE_BENCH_DIR = build/derivative_8k_bench
DERIVATIVE_BENCH_PATCHES = $(DERIVATIVE_RTL_PATCHES) $(DERIVATIVE_TB_PATCHES)
DERIVATIVE_BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("designs/cid_matcher_8k.json"))["bench"]["plusargs"]))'
# more seeds than the design description's twelve runs may hold
DERIVATIVE_BENCH_SEEDS = +test=random +seed=2,+test=store_peak +seed=2
# The monitor is bound into the router, so it stays out of the bench that sign-off builds.
DERIVATIVE_BENCH_MODELS = sim/fakeram7_256x256.v tests/derivative_8k/row_write_monitor.sv
# the grade's core period, then A0's
DERIVATIVE_BENCH_PERIODS = 0.833 0.889
# Lowest first FULL at five classes over 1,000 seeds, from "Model results", section The 8k-entry
# derivative. The fill run of the design description must carry the same bound.
DERIVATIVE_FILL_FLOOR = 5663

.PHONY: derivative-bench derivative-bench-selftest

# Every run of the derivative's design description and the extra seeds, on copies of rtl/ and tb/ with A1's patches,
# the SRAM clock gates and the derivative's patches, at each period. The patches must apply
# without fuzz, in this order.
derivative-bench:
	rm -rf $(DERIVATIVE_BENCH_DIR)/source && mkdir -p $(DERIVATIVE_BENCH_DIR)/source
	cp -r rtl tb $(DERIVATIVE_BENCH_DIR)/source/
	for patch in $(DERIVATIVE_BENCH_PATCHES); do \
	    patch -d $(DERIVATIVE_BENCH_DIR)/source -p1 --fuzz=0 --no-backup-if-mismatch < $$patch \
	        || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	$(DERIVATIVE_BENCH_RUNS) | grep -qx '+test=fill +fill_floor=$(DERIVATIVE_FILL_FLOOR)' \
	    || { echo "FAIL the fill run of designs/cid_matcher_8k.json is not given +fill_floor=$(DERIVATIVE_FILL_FLOOR)"; exit 1; }
	status=0; \
	mapfile -t runs < <($(DERIVATIVE_BENCH_RUNS); echo '$(DERIVATIVE_BENCH_SEEDS)' | tr , '\n'); \
	for period in $(DERIVATIVE_BENCH_PERIODS); do \
	    echo "== core period $$period ns"; \
	    BUILD_DIR=$(DERIVATIVE_BENCH_DIR)/$$period SOURCE_DIR=$(DERIVATIVE_BENCH_DIR)/source PERIOD_NS=$$period \
	        BENCH_JOBS=6 BENCH_MODELS="$(DERIVATIVE_BENCH_MODELS)" tests/run_bench.sh "$${runs[@]}" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS derivative-bench"; else echo "FAIL derivative-bench"; fi; \
	exit $$status

derivative-bench-selftest:
	BUILD_DIR=build/derivative_8k_bench_selftest PERIOD_NS=$(firstword $(DERIVATIVE_BENCH_PERIODS)) \
	    PATCHES="$(DERIVATIVE_BENCH_PATCHES)" BENCH_MODELS="$(DERIVATIVE_BENCH_MODELS)" derivative_8k/bench_selftest.sh

# The bank's unit bench puts one key into several slots of a row, which the block's ports never do,
# and checks that the lowest matching slot answers. The self-test must see it fail on a bank that
# takes the highest slot first.
DERIVATIVE_BANK_DIR = build/derivative_8k_bank
DERIVATIVE_BANK_FAULT = tests/cases/derivative_8k_highest_slot_first.patch

.PHONY: derivative-bank-bench derivative-bank-bench-selftest

derivative-bank-bench: derivative-rtl
	if tests/derivative_8k/run_bank.sh $(DERIVATIVE_DIR)/rtl $(DERIVATIVE_BANK_DIR); then \
	    echo "PASS derivative-bank-bench"; \
	else \
	    echo "FAIL derivative-bank-bench"; exit 1; \
	fi

derivative-bank-bench-selftest: derivative-rtl
	if tests/derivative_8k/run_bank.sh --fault $(DERIVATIVE_BANK_FAULT) $(DERIVATIVE_DIR)/rtl $(DERIVATIVE_BANK_DIR)_selftest; then \
	    echo "PASS derivative-bank-bench-selftest"; \
	else \
	    echo "FAIL derivative-bank-bench-selftest"; exit 1; \
	fi
