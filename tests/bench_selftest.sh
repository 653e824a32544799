#!/bin/sh
# The testbench must fail when its limits are tightened past what the design
# reaches: the workload held to 562.5 Mpps, the rate for three or four
# classes, one-flow bursts held to 600 Mpps, and the latency limit set to 10
# cycles, below a lone five-class header whose classes 0 and 4 share a bank.
# Run from the repository root.
build=${BUILD_DIR:-build}

status=0
expect_failure() {
  plusargs=$1
  pattern=$2
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/bench/run.$name.log"
  rm -f "$log"
  if BUILD_DIR=$build tests/run_bench.sh "$plusargs" > "$build/bench/selftest.$name.out" 2>&1; then
    echo "FAIL the bench passed with $plusargs"
    status=1
  elif [ -f "$log" ] && grep -q "$pattern" "$log"; then
    echo "pass the bench fails with $plusargs: $(grep -m 1 "$pattern" "$log")"
  else
    tail -n 5 "$build/bench/selftest.$name.out"
    echo "FAIL the bench failed with $plusargs, but not on '$pattern'"
    status=1
  fi
}

mkdir -p $build/bench
expect_failure "+test=workload +min_mpps=562.5" "sustained rate .* Mpps, below 562.5"
expect_failure "+test=conflict +min_mpps=600" "one-flow bursts reach .* Mpps, below 600.0"
expect_failure "+test=lookup +max_latency=10" "Assertion failed .*latency_"
exit $status
