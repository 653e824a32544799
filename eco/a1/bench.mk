A1_BENCH_DIR = build/a1_bench
A1_PATCHES = eco/a1/rtl.patch eco/a1/tb.patch
A1_BENCH_RUNS = +test=store_peak,+test=store_peak +seed=2
# the grade's core period, then A0's
A1_BENCH_PERIODS = 0.833 0.889

.PHONY: a1-bench a1-bench-selftest

# Every run of design.json and the A1 runs, on copies of rtl/ and tb/ with A1's patches, at each
# period. The patches must apply without fuzz.
a1-bench:
	rm -rf $(A1_BENCH_DIR)/source && mkdir -p $(A1_BENCH_DIR)/source
	cp -r rtl tb $(A1_BENCH_DIR)/source/
	for patch in $(A1_PATCHES); do \
	    patch -d $(A1_BENCH_DIR)/source -p1 --fuzz=0 --no-backup-if-mismatch < $$patch \
	        || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	status=0; \
	mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
	                    echo '$(A1_BENCH_RUNS)' | tr , '\n'); \
	for period in $(A1_BENCH_PERIODS); do \
	    echo "== core period $$period ns"; \
	    BUILD_DIR=$(A1_BENCH_DIR)/$$period SOURCE_DIR=$(A1_BENCH_DIR)/source PERIOD_NS=$$period \
	        tests/run_bench.sh "$${runs[@]}" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS a1-bench"; else echo "FAIL a1-bench"; fi; \
	exit $$status

a1-bench-selftest:
	BUILD_DIR=$(A1_BENCH_DIR) PERIOD_NS=$(firstword $(A1_BENCH_PERIODS)) eco/a1/bench_selftest.sh
