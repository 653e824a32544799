#!/bin/sh
# The A1 bench must fail on the released RTL, which answers ERROR at 0x058 and
# reads the base ID, and on A1 with each change of the peak's clears in
# tests/cases/, each time on the lines given. Run from the repository root.
build=${BUILD_DIR:-build/a1_bench}/selftest
period=${PERIOD_NS:-0.833}

status=0
expect_failure() {
  name=$1
  patches=$2
  shift 2
  source=$build/$name/source
  rm -rf "$build/$name"
  mkdir -p "$source"
  cp -r rtl tb "$source/"
  for patch in $patches; do
    if ! patch -d "$source" -p1 --fuzz=0 --no-backup-if-mismatch < "$patch" >> "$build/$name/patch.log" 2>&1; then
      cat "$build/$name/patch.log"
      echo "FAIL $patch does not apply for $name"
      status=1
      return
    fi
  done

  log="$build/$name/bench/run.test=store_peak.log"
  if BUILD_DIR="$build/$name" SOURCE_DIR="$source" PERIOD_NS=$period tests/run_bench.sh "+test=store_peak" \
      > "$build/$name/bench.out" 2>&1; then
    echo "FAIL the A1 bench passed on $name"
    status=1
    return
  fi
  for pattern in "$@"; do
    if [ -f "$log" ] && grep -q "$pattern" "$log"; then
      echo "pass the A1 bench fails on $name: $(grep -m 1 "$pattern" "$log")"
    else
      tail -n 5 "$build/$name/bench.out"
      echo "FAIL the A1 bench failed on $name, but not on '$pattern'"
      status=1
    fi
  done
}

expect_failure released_rtl "eco/a1/tb.patch" \
  "ID reads 43494401, expected 43494402" "read of 058 answered ERROR"
expect_failure peak_kept_by_count_clear "eco/a1/rtl.patch eco/a1/tb.patch tests/cases/a1_peak_kept_by_count_clear.patch" \
  "after COUNT_CLEAR: STORE_PEAK reads 16, expected 4"
expect_failure peak_zeroed_by_table_clear "eco/a1/rtl.patch eco/a1/tb.patch tests/cases/a1_peak_zeroed_by_table_clear.patch" \
  "after TABLE_CLEAR: STORE_PEAK reads 3, expected 7"
expect_failure peak_kept_by_core_reset "eco/a1/rtl.patch eco/a1/tb.patch tests/cases/a1_peak_kept_by_core_reset.patch" \
  "first STORE_PEAK read after the core reset gave [1-9]"
exit $status
