#!/bin/sh
# The bench of B0 of the 1.2 GHz grade must pass the lookup run on the patched
# RTL and fail it with each SRAM clock gate fault in tests/cases/, each time on
# the lines given. Run from the repository root.
build=${BUILD_DIR:-build/grade_b0_selftest}
period=${PERIOD_NS:-0.833}
run="+test=lookup"
log_name="run.test=lookup.log"
base="eco/a1/rtl.patch grade_b0/rtl.patch eco/a1/tb.patch"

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
  BUILD_DIR="$build/$1" SOURCE_DIR="$build/$1/source" PERIOD_NS=$period BENCH_JOBS=3 \
    tests/run_bench.sh "$run" > "$build/$1/bench.out" 2>&1
}

# unchanged gates
if prepare gated "$base"; then
  if bench gated; then
    echo "pass the bench passes $run on the gated RTL at $period ns"
  else
    tail -n 5 "$build/gated/bench.out"
    echo "FAIL the bench fails $run on the gated RTL at $period ns"
    status=1
  fi
else
  status=1
fi

expect_failure() {
  name=$1
  pattern=$2
  prepare "$name" "$base tests/cases/grade_b0_$name.patch" || { status=1; return; }
  log="$build/$name/bench/$log_name"
  if bench "$name"; then
    echo "FAIL the bench passed $run on $name"
    status=1
  elif [ -f "$log" ] && grep -q "^BENCH FAIL" "$log" && grep -q "$pattern" "$log"; then
    echo "pass the bench fails $run on $name: $(grep -m 1 "$pattern" "$log")"
  else
    tail -n 5 "$build/$name/bench.out"
    echo "FAIL the bench failed $run on $name, but not on '$pattern'"
    status=1
  fi
}

expect_failure bank3_gate_off "^ERROR at cycle [0-9]*: result .*, expected one of "
expect_failure gate_enable_late "^ERROR at cycle [0-9]*: learn response .*, expected "
exit $status
