#!/bin/sh
# Top-level testbench in Verilator, as the sign-off builds it, for every run
# of design.json or for the runs given as arguments (each one quoted string of
# plusargs). Run from the repository root. BUILD_DIR sets the output folder,
# SOURCE_DIR a folder that holds patched copies of rtl/ and tb/, and PERIOD_NS
# the core clock period, BENCH_JOBS the build's job count and BENCH_MODELS the
# SRAM's simulation model with any monitor that is compiled beside the bench.
build=${BUILD_DIR:-build}/bench
mkdir -p $build

files=$(python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(sys.argv[1] + "/" + f for f in d["files"] + d["bench"]["files"]))' "${SOURCE_DIR:-.}")
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j ${BENCH_JOBS:-4} \
    --x-initial unique --x-assign unique --top-module cid_matcher_tb -Mdir $build/obj \
    ${BENCH_MODELS:-sim/fakeram_256x128.v} tests/unit/ICGx1_ASAP7_75t_R.sv $files > $build/build.log 2>&1; then
  tail -20 $build/build.log
  echo "FAIL bench build"
  exit 1
fi

if [ $# -eq 0 ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $build/runs.txt
else
  printf '%s\n' "$@" > $build/runs.txt
fi

status=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  $build/obj/Vcid_matcher_tb $plusargs +period_ns=${PERIOD_NS:-0.889} > "$build/run.$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep '^FIGURE' "$build/run.$name.log" | sed "s/^/$name /"
  # the simulator's own report follows the bench's last line
  if grep -v '^- ' "$build/run.$name.log" | tail -n 1 | grep -q '^BENCH PASS' &&
      ! grep -q 'BENCH FAIL\|%Error' "$build/run.$name.log"; then
    echo "pass $name ($seconds s)"
  else
    grep -E 'ERROR|BENCH FAIL|%Error' "$build/run.$name.log" | head -5
    echo "FAIL $name"
    status=1
  fi
done < $build/runs.txt
exit $status
