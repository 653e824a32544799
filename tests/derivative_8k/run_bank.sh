#!/bin/sh
# Unit bench of the 8k-entry derivative's bank on the RTL in the folder given, or, with --fault,
# on a copy of it with the fault patch applied, where the bench must fail on the slot order.
# Run from the repository root.
fault=
if [ "$1" = "--fault" ]; then
  fault=$2
  shift 2
fi
rtl=${1:?folder of the derivative RTL}
build=${2:?output folder}
shift 2

rm -rf "$build"
mkdir -p "$build"

if [ -n "$fault" ]; then
  cp -r "$rtl" "$build/rtl"
  if ! patch -d "$build" -p1 --fuzz=0 --batch --no-backup-if-mismatch < "$fault" > "$build/patch.log" 2>&1; then
    cat "$build/patch.log"
    echo "FAIL $fault does not apply"
    exit 1
  fi
  rtl=$build/rtl
fi

if ! verilator --binary --timing -Wno-fatal -j 4 --top-module cidm_bank_tb -Mdir "$build/obj" \
    "$rtl/cidm_pkg.sv" tests/unit/ICGx1_ASAP7_75t_R.sv "$rtl/cidm_clock_gate.sv" sim/fakeram7_256x256.v \
    "$rtl/cidm_sram.sv" "$rtl/cidm_bank.sv" tests/derivative_8k/bank_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL bank bench build"
  exit 1
fi

log=$build/run.log
timeout 300 "$build/obj/Vcidm_bank_tb" +verilator+quiet "$@" > "$log" 2>&1
status=$?
verdict=$(grep '^BENCH ' "$log" | tail -n 1)

if [ -z "$fault" ]; then
  # the simulator's own report follows the bench's last line
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    grep '^random traffic' "$log"
    echo "pass bank bench on $rtl"
    exit 0
  fi
  grep '^ERROR' "$log" | head -n 5
  tail -n 3 "$log"
  echo "FAIL bank bench on $rtl (exit $status)"
  exit 1
fi

# The fault must show as the handle of a higher slot than the lowest match.
pattern='^BENCH FAIL: .* with its key in slots [0-3,]*: (result_handle|learn first handle) 0x[0-9a-f]* of slot [0-3], expected 0x[0-9a-f]* of slot [0-3] '
if [ $status -ne 0 ] && echo "$verdict" | grep -Eq "$pattern"; then
  got=$(echo "$verdict" | sed 's/.* of slot \([0-3]\), expected .*/\1/')
  expected=$(echo "$verdict" | sed 's/.* expected 0x[0-9a-f]* of slot \([0-3]\) .*/\1/')
  if [ "$got" -gt "$expected" ]; then
    echo "pass bank bench fails with $fault: $verdict"
    exit 0
  fi
fi
tail -n 3 "$log"
echo "FAIL bank bench with $fault did not fail on the slot order (exit $status)"
exit 1
