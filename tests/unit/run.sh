#!/bin/sh
# Unit benches of the hash unit, overflow store, learn engine and control at every
# supported class count. Run from the repository root.
set -e

build=${BUILD_DIR:-build}/unit
mkdir -p $build
python3 tests/unit/crc_reference.py 400 > $build/crc_vectors.txt

run() {
  name=$1
  classes=$2
  shift 2
  dir=$build/${name}_$classes
  verilator --binary --timing -Wno-fatal -j 4 -GCLASSES=$classes --top-module ${name}_tb \
    -Mdir $dir "$@" tests/unit/${name}_tb.sv > $dir.log 2>&1 || { tail -20 $dir.log; exit 1; }
  $dir/V${name}_tb +vectors=$build/crc_vectors.txt > $dir.run 2>&1 || true
  if tail -n 5 $dir.run | grep -q "^BENCH PASS"; then
    echo "pass $name CLASSES=$classes"
  else
    grep "BENCH FAIL" $dir.run | head -5
    echo "FAIL $name CLASSES=$classes"
    status=1
  fi
}

status=0
for classes in 3 4 5; do
  run cidm_hash $classes rtl/cidm_pkg.sv rtl/cidm_hash.sv
  run cidm_store $classes rtl/cidm_pkg.sv tests/unit/ICGx1_ASAP7_75t_R.sv rtl/cidm_clock_gate.sv rtl/cidm_store.sv
  run cidm_learn $classes rtl/cidm_pkg.sv tests/unit/ICGx1_ASAP7_75t_R.sv rtl/cidm_clock_gate.sv \
    rtl/cidm_crc_frame.sv rtl/cidm_store.sv rtl/cidm_learn.sv
  run cidm_control $classes rtl/cidm_pkg.sv rtl/cidm_sync.sv rtl/cidm_reset_sync.sv rtl/cidm_ahb.sv \
    rtl/cidm_csr.sv rtl/cidm_control.sv
done
exit $status
