GRADE_B0_BENCH_DIR = build/grade_b0_bench
GRADE_B0_PATCHES = eco/a1/rtl.patch grade_b0/rtl.patch eco/a1/tb.patch
# the grade's core period, then A0's
GRADE_B0_BENCH_PERIODS = 0.833 0.889

.PHONY: grade-b0-bench grade-b0-bench-selftest

# Every run of design.json and the A1 runs, on copies of rtl/ and tb/ with A1's patches and the
# SRAM clock gates, at each period. The patches must apply without fuzz, A1's first.
grade-b0-bench:
	rm -rf $(GRADE_B0_BENCH_DIR)/source && mkdir -p $(GRADE_B0_BENCH_DIR)/source
	cp -r rtl tb $(GRADE_B0_BENCH_DIR)/source/
	for patch in $(GRADE_B0_PATCHES); do \
	    patch -d $(GRADE_B0_BENCH_DIR)/source -p1 --fuzz=0 --no-backup-if-mismatch < $$patch \
	        || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	status=0; \
	mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
	                    echo '$(A1_BENCH_RUNS)' | tr , '\n'); \
	for period in $(GRADE_B0_BENCH_PERIODS); do \
	    echo "== core period $$period ns"; \
	    BUILD_DIR=$(GRADE_B0_BENCH_DIR)/$$period SOURCE_DIR=$(GRADE_B0_BENCH_DIR)/source PERIOD_NS=$$period BENCH_JOBS=3 \
	        tests/run_bench.sh "$${runs[@]}" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS grade-b0-bench"; else echo "FAIL grade-b0-bench"; fi; \
	exit $$status

grade-b0-bench-selftest:
	BUILD_DIR=build/grade_b0_selftest PERIOD_NS=$(firstword $(GRADE_B0_BENCH_PERIODS)) grade_b0/bench_selftest.sh
