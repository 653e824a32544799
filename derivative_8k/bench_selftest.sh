#!/bin/sh
# The bench of the 8k-entry derivative must pass its slot and row write runs on
# the patched RTL, and fail with each fault of the bank and router in
# tests/cases/, each time on the line given. Run from the repository root.
build=${BUILD_DIR:-build/derivative_8k_bench_selftest}
period=${PERIOD_NS:-0.833}
jobs=${BENCH_JOBS:-6}
base="eco/a1/rtl.patch grade_b0/rtl.patch derivative_8k/rtl.patch eco/a1/tb.patch derivative_8k/tb.patch"

status=0
prepare() {
  name=$1
  patches=$2
  source=$build/$name/source
  rm -rf "$build/$name"
  mkdir -p "$source"
  cp -r rtl tb "$source/"
  for patch in $patches; do
    if ! patch -d "$source" -p1 --fuzz=0 --no-backup-if-mismatch < "$patch" >> "$build/$name/patch.log" 2>&1; then
      cat "$build/$name/patch.log"
      echo "FAIL $patch does not apply for $name"
      return 1
    fi
  done
}

bench() {
  name=$1
  shift
  BUILD_DIR="$build/$name" SOURCE_DIR="$build/$name/source" PERIOD_NS=$period BENCH_JOBS=$jobs \
    SRAM_MODELS=sim/fakeram7_256x256.v tests/run_bench.sh "$@" > "$build/$name/bench.out" 2>&1
}

# unchanged RTL
if prepare derivative "$base"; then
  if bench derivative "+test=slots" "+test=row_write"; then
    echo "pass the bench passes +test=slots and +test=row_write on the derivative at $period ns"
  else
    tail -n 5 "$build/derivative/bench.out"
    echo "FAIL the bench fails +test=slots or +test=row_write on the derivative at $period ns"
    status=1
  fi
else
  status=1
fi

expect_failure() {
  name=$1
  run=$2
  pattern=$3
  prepare "$name" "$base tests/cases/derivative_8k_$name.patch" || { status=1; return; }
  log="$build/$name/bench/run.$(echo "$run" | tr -d '+' | tr ' ' ',').log"
  if bench "$name" "$run"; then
    echo "FAIL the bench passed $run with $name"
    status=1
  elif [ -f "$log" ] && grep -q "^BENCH FAIL" "$log" && grep -q "$pattern" "$log"; then
    echo "pass the bench fails $run with $name: $(grep -m 1 "$pattern" "$log")"
  else
    tail -n 5 "$build/$name/bench.out"
    echo "FAIL the bench failed $run with $name, but not on '$pattern'"
    status=1
  fi
}

expect_failure slot_off_by_one "+test=slots" "^ERROR at cycle [0-9]*: learn response .*, expected "
expect_failure write_read_skipped "+test=slots" "^ERROR at cycle [0-9]*: result .*, expected one of "
expect_failure busy_ignored "+test=row_write" "^ERROR at cycle [0-9]*: probes beside a learn write: header with tag .* without a result "
exit $status
