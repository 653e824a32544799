#!/bin/sh
# The bench of the 8k-entry derivative must pass its learn and conflict runs on
# the patched RTL, and fail with each fault of the bank, router and resolver in
# tests/cases/, each time on the line given. Run from the repository root.
build=${BUILD_DIR:-build/derivative_8k_bench_selftest}
period=${PERIOD_NS:-0.833}
jobs=${BENCH_JOBS:-6}
base=${PATCHES:?the patches of the derivative, as make derivative-bench-selftest gives them}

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
    BENCH_MODELS=${BENCH_MODELS:?the SRAM model and router monitor} tests/run_bench.sh "$@" > "$build/$name/bench.out" 2>&1
}

# unchanged RTL
if prepare derivative "$base"; then
  if bench derivative "+test=learn" "+test=conflict"; then
    echo "pass the bench passes +test=learn and +test=conflict on the derivative at $period ns"
  else
    tail -n 5 "$build/derivative/bench.out"
    echo "FAIL the bench fails +test=learn or +test=conflict on the derivative at $period ns"
    status=1
  fi
else
  status=1
fi

expect_failure() {
  name=$1
  run=$2
  pattern=$3
  fault=${4:-tests/cases/derivative_8k_$name.patch}
  prepare "$name" "$base $fault" || { status=1; return; }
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

# The router monitor held to its meetings in the slots part, whose probes never wait
# beside a learn write, with the bench built above for the unchanged RTL.
log="$build/derivative/bench/run.test=learn,meet_part=slots.log"
if [ ! -x "$build/derivative/bench/obj/Vcid_matcher_tb" ]; then
  echo "FAIL no bench built for the router monitor's check"
  status=1
elif "$build/derivative/bench/obj/Vcid_matcher_tb" +test=learn +meet_part=slots +period_ns=$period > "$log" 2>&1 ||
    grep -q "^BENCH FAIL" "$log"; then
  if grep -q "^BENCH FAIL: no probe of the row met both cycles of a learn write in slots" "$log"; then
    echo "pass the bench fails +test=learn +meet_part=slots: $(grep -m 1 '^BENCH FAIL' "$log")"
  else
    tail -n 5 "$log"
    echo "FAIL the bench failed +test=learn +meet_part=slots, but not on the router monitor's check"
    status=1
  fi
else
  echo "FAIL the bench passed +test=learn +meet_part=slots"
  status=1
fi

expect_failure slot_off_by_one "+test=learn" "^ERROR at cycle [0-9]*: learn response .*, expected "
expect_failure write_read_skipped "+test=learn" "^ERROR at cycle [0-9]*: learn response .*, expected "
expect_failure busy_ignored "+test=conflict" "^ERROR at cycle [0-9]*: header with tag [0-9a-f]* without a result [0-9]* cycles after its accept, over the bound of 18 for a header held by conflicts"
# the released design's resolver mutant, which drops the class 3 bucket A result of entry 7
expect_failure resolver_entry_7 "+test=conflict" "^ERROR at cycle [0-9]*: result .* handle 11000 .*, expected one of .*1300.*" \
  tests/cases/mutant_27.patch
exit $status
